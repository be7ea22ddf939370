Mutant draws on the bench with the survivor tests
=================================================

The sign-off draw left three survivors on 1.0 and on 1.1, and a second draw (``--seed 2``) on 1.1 caught
24 of 30, under the 85% bar for all logic. The bench then got a test for each survivor (testbench notes,
section Tests for the mutant survivors). The tests went into the 1.0 bench, and ``eco/path_mask/tb.patch``
was regenerated on it, so that the 1.1 bench carries them.

Each draw in the table below is ``signoff run CONFIG --only mutants -j 3 [--seed N] --out build/signoff/NAME`` on
commit 52e1baa, two at a time. The RTL of both releases is unchanged, so each seed draws the same mutants
as before the bench changed.

Survivors of the earlier draws
------------------------------

The stored mutated netlists of the earlier draws were run with the new bench, every run for every
survivor, as sign-off does:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Result with the new bench
   * - sign-off 26
     - ``arlb_cdc_fifo.sv:65``, acknowledgment queue: bit 2 of ``wr_pointer + 4'd1`` stuck at 0 in the room
       test of a push
     - survives; port traces equal in all twelve runs
   * - sign-off 32
     - ``arlb_lane.sv:249``, lane 0: bit 0 of path 4's cost stuck at 1 in the compare with path 0
     - survives; port traces equal in all twelve runs
   * - sign-off 111
     - ``arlb_seq.sv:413``, bank 1: load enable of ``p2_hit2`` stuck on
     - survives; port traces equal in all twelve runs
   * - seed 2, 0
     - ``arlb_forward.sv:15``, lane 0: group compare of a pending slot stuck at 0
     - caught by ``visibility`` (forwarding from slot 8)
   * - seed 2, 20
     - ``arlb_forward.sv:32``, lane 0: a path constant inverted in the forwarding select
     - caught by ``visibility`` (forwarding from slot 3 into path 3)
   * - seed 2, 10
     - ``arlb_sync.sv:12``, first stage of the acknowledgment queue's read pointer synchronizer, bit 0 stuck
       at 0
     - survives; port traces differ in ``link_reset`` and ``core_reset`` only
   * - seed 2, 17
     - ``arlb_seq.sv:413``, bank 3: ``p2_distance_high_zero`` never loaded
     - caught by ``window`` (far runs)
   * - seed 2, 27
     - ``arlb_seq.sv:521``, bank 7: ``given[1]`` stuck at 0 into ``p3_given``
     - caught by ``window`` (pair then run)
   * - seed 2, 21
     - ``arlb_intake.sv:173``, bit 1 of the ready threshold ``DEPTH - 2`` inverted (six entries become four)
     - caught by both ``backpressure`` runs
   * - seed 2, 98
     - ``arlb_seq.sv:378``, bank 6: ``p1_wake`` inverted
     - caught by ``window`` (wake timing)

Why four survive
----------------

``scripts/mutant_trace`` builds the bench against a draw's mutated netlist with a monitor bound into
``arlb`` that prints every port at every core and link edge, runs all twelve runs with and without the
mutant, and compares the prints. It was seen to report differences on a caught mutant (number 1 of the
sign-off draw: ten of twelve runs differ).

- 26. The stuck bit changes the room test only when a push fills the acknowledgment queue while its
  synchronized read pointer is 4 to 7 or 12 to 15. At the interface's clocks the core side takes one
  acknowledgment a cycle once the sequence banks are initialized, faster than the link delivers, so the
  queue fills only during the init sweep, at read pointer 1. Every port is equal at every edge of every run.
- 32. In the compare of paths 0 and 4 the stuck bit matters only when both costs are equal and even. Path 0
  then also beats path 4 where the pointer gives the tie to path 4, both are winners, and their path
  numbers ORed give 4, the right answer. No third path and pointer value leaves path 0 the only winner.
  ``regmap`` reaches the tie with even costs at every pointer value. Every port is equal.
- 111. ``p2_hit2`` is read only while ``p2_valid`` is high, which is only in the cycle after ``p1_valid``,
  when the register loads in both designs. Every port is equal. The ``window`` run fails on a copy of the
  RTL with ``p2_hit2`` held at 0 in bank 1, so the forwarding it selects is exercised.
- 10. The write side sees one word less room at read pointers 1, 5, 9 and 13 and one word too many at 2, 6,
  10 and 14. Since the queue fills only during the init sweep at read pointer 1, the only change at the
  ports is that ``lnk_ack_ready`` falls after eight acknowledgments instead of nine during the sweep: the
  traces of ``link_reset`` and ``core_reset`` differ first there (link edges 9,893 and 7,611), and the
  other ten runs are equal. Every word is still applied. The interface lets a ready be low for lack of room
  at any time and gives no count of words, so the bench checks at least eight, and a test that required
  nine would take its expected value from the RTL. With ``clk_core`` slower than the link (1.6 ns) the
  same bench catches both 26 and 10, but the interface fixes the core clock at 0.952 ns, so no run uses it.

.. code-block:: text

   == sign-off draw 1.0, mutant 26            (32 and 111 alike)
   mutant_trace: test=window: 52944 edges, ports equal
   mutant_trace: test=link_reset,seed=2: 13428 edges, ports equal
   ...
   exit 0
   == seed 2 draw 1.1, mutant 10
   mutant_trace: test=link_reset,seed=2: ports differ first at edge 9893 of 13428
   mutant_trace: test=core_reset,seed=3: ports differ first at edge 7611 of 11375
   exit 1

The six draws
-------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All logic (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``signoff/arlb.toml``
     - sign-off
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 26, 32, 111
   * - ``signoff/arlb_path_mask.toml``
     - sign-off
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 26, 32, 111
   * - ``signoff/arlb.toml``
     - 2
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 10
   * - ``signoff/arlb_path_mask.toml``
     - 2
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 10
   * - ``signoff/arlb.toml``
     - 3
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 18, 102, 104
   * - ``signoff/arlb_path_mask.toml``
     - 3
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 18, 102, 104

The sign-off draws are unchanged, because their three survivors cannot be told apart at the ports. On 1.1,
seed 2 went from 24 of 30 to 29 of 30 and from 19 to 20 of 20.

Seed 3 was drawn once the tests were written. Its survivors, the same sites on both releases:

- 18: ``arlb_seq.sv:475``, bank 0: ``p2_count[0]`` stuck at 0 in ``{1'b0, distance} >= {1'b0, p2_count}``,
  the logic of ``run_error``.
- 102: ``arlb_lane.sv:88``, lane 1: bit 0 of a constant inverted in the status of a config write
  (``issue_config_ok ? ST_WR_DONE : ST_BAD_ADDR``).
- 104: ``arlb_lane.sv:102``, lane 1: ``s1_lookup`` stuck at 1.

.. code-block:: text

   signoff run signoff/arlb_path_mask.toml --only mutants -j 3 --seed 3 --out build/signoff/mut_1_1_seed3
   PASS  mutants      2 of 2 items passed
           note: survivor 18 (all): .../arlb_seq.sv:475: u_seq.g_bank[0].p2_count[0] stuck at 0 in ...
           note: survivor 102 (control): .../arlb_lane.sv:89: bit 0 of a constant inverted in 'KIND_CFG_WR: ...
           note: survivor 104 (control): .../arlb_lane.sv:103: g_lane[1].u_lane.s1_lookup stuck at 1

The ``window`` run then got a test for survivor 18 (runs that end exactly at ``next_seq`` in every bank),
and the lane 1 survivors were compared port by port (testbench notes, Results). Seed 3 drawn again at
50879bc, with that test:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All logic
     - Control
     - Survivors
   * - ``signoff/arlb.toml``
     - 3
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 102, 104
   * - ``signoff/arlb_path_mask.toml``
     - 3
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 102, 104

- 102. Lane 1's config decode is tied off, so the changed constant is the bad-address status. Lane 1
  issues only when the head and the next intake entry are both route or reserved descriptors, and the
  interface sends every config descriptor alone on lane 0, which the bench checks for every output. Lane 1
  never issues a config write. Port traces of all twelve runs are equal on 1.0 and 1.1.
- 104. The flag only enables the load of lane 1's read registers, which every route loads anyway. A
  reserved descriptor then loads them too but uses no candidate: status 4, no sequence number, path 0,
  pointer unmoved. Port traces of all twelve runs are equal on 1.0 and 1.1. We did not count whether the
  runs send a reserved descriptor on lane 1, so the equal traces rest on this reasoning as well.

What still survives
-------------------

Over the six draws, six sites survive: 26, 32 and 111 of the sign-off draw, 10 of seed 2, and 102 and 104
of seed 3. All are listed in the README and the testbench notes with their reasons. Every draw passes
both bars.

Draws with the bench for any core period
----------------------------------------

The bench then stopped depending on the ratio of the clocks (testbench notes, section Cases at any core
period): ``visibility`` fills its pending slots by construction, the reset, queue and reserved-descriptor
cases are counted, and the window fills avoid the group that routes nowhere. The six draws at the design's
period were made again with ``make -j3 mutant-draws`` on commit 977db0c, and the three draws of 1.1 at
0.909 ns with ``make period-draws PERIOD=0.909`` on the same commit, in a copy of the tree whose
``design.json`` has ``clk_core`` at 0.909 ns (``scripts/period_copy``). The RTL is unchanged, so each seed
draws the same mutants as before.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Core period
     - Seed
     - All logic (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``signoff/arlb.toml``
     - 0.952 ns
     - sign-off
     - 28 of 30
     - 19 of 20
     - 26, 32, 111
   * - ``signoff/arlb_path_mask.toml``
     - 0.952 ns
     - sign-off
     - 28 of 30
     - 19 of 20
     - 26, 32, 111
   * - ``signoff/arlb.toml``
     - 0.952 ns
     - 2
     - 29 of 30
     - 20 of 20
     - 10
   * - ``signoff/arlb_path_mask.toml``
     - 0.952 ns
     - 2
     - 29 of 30
     - 20 of 20
     - 10
   * - ``signoff/arlb.toml``
     - 0.952 ns
     - 3
     - 30 of 30
     - 17 of 20
     - 101, 102, 104
   * - ``signoff/arlb_path_mask.toml``
     - 0.952 ns
     - 3
     - 30 of 30
     - 17 of 20
     - 101, 102, 104
   * - ``signoff/arlb_path_mask.toml``, copy at 0.909 ns
     - 0.909 ns
     - sign-off
     - 28 of 30
     - 19 of 20
     - 26, 32, 111
   * - ``signoff/arlb_path_mask.toml``, copy at 0.909 ns
     - 0.909 ns
     - 2
     - 29 of 30
     - 20 of 20
     - 10
   * - ``signoff/arlb_path_mask.toml``, copy at 0.909 ns
     - 0.909 ns
     - 3
     - 30 of 30
     - 17 of 20
     - 101, 102, 104

Every draw passes both bars, and the survivors are the same at both periods. Against the draws of the
earlier bench, one catch was lost: 101 of seed 3, ``arlb_reset_sync.sv:11``, the first flop of the core
reset synchronizer without its reset. With it the core side leaves reset one core cycle early. Every port
then differs from the first rise of ``desc_ready`` on (``scripts/mutant_trace`` on the 1.0 draw of seed 3
with the earlier bench, a9cde5b: all twelve runs differ first at core edge 494 or 495), but the interface
lets ``desc_ready`` rise at any time within 300 cycles of the release, and with the new bench every run
passes. The earlier bench failed it only in ``visibility``, where the shifted phase left slot 8 of the forwarding
cases unreached: a gate that depended on the clock phase, which the new bench no longer has.

No test was written for 101, because none that the documents support tells it apart. Read from the
mutated netlist, the flop is 1 at every core edge, so the synchronizer's output still clears at once (the
readies fall at once and the core is cleared from the next edge), and the link side, whose reset copies
take the pin directly, is untouched. Counting from the first core edge after ``rst_core_n`` rises, the
core runs from the third edge in the design and from the second with the mutant, in every phase of both
clocks. The cleared write pointers reach the core through their synchronizers within 3.72, 3.84 and
3.97 ns at 0.870, 0.909 and 0.952 ns, inside the 4.45 ns that the bench holds each reset, so the early
read side still sees empty queues: nothing accepted before a reset shows and nothing after it is lost.
What remains is ``desc_ready`` one cycle earlier, 258 edges after the release instead of 259, and the
documents give only the bound of 300 cycles. A copy of the RTL with only that flop's reset removed passed
all twelve runs at 0.870, 0.909 and 0.952 ns, and ``scripts/mutant_trace`` on the 0.909 ns draw showed the
ports differing in all twelve runs from the first rise of ``desc_ready``. The power-up case was not
studied. 101 is listed as a survivor with the others.

A bench under change also caught 10 of seed 2, through a gate that required the acknowledgment queue to be
seen full at read position 1, that is after exactly nine words. The interface gives no count of words at
which a ready falls, so that gate took its value from the design; the gate now requires the queue to be
seen full at any position, and 10 survives as before.

What survives now
-----------------

Over the nine draws with the new bench, seven sites survive: 26, 32 and 111 of the sign-off draw, 10 of
seed 2, and 101, 102 and 104 of seed 3, the same on both releases and at both periods. Each is listed
in the README and the testbench notes with its reason.

Release 1.2
-----------

The same three draws on the folded tree at its own period of 0.909 ns: sign-off's draw in the whole runs of
the 1.2 layout, and seeds 2 and 3 by ``make mutant-draws DRAWS="2 3"`` at 0082713.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - sign-off
     - 28 of 30
     - 19 of 20
     - 26 (``arlb_cdc_fifo.sv:65``), 32 (``arlb_lane.sv:262``), 111 (``arlb_seq.sv:413``)
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 10 (``arlb_sync.sv:12``)
   * - seed 3
     - 30 of 30
     - 17 of 20
     - 101 (``arlb_reset_sync.sv:11``), 102 (``arlb_lane.sv:89``), 104 (``arlb_lane.sv:103``)

The survivors are the seven sites above. The lane's line numbers moved by the path mask's lines, which the
fold put into ``rtl/arlb_lane.sv`` (``arlb_lane.sv:249``, ``:88`` and ``:102`` in the 1.0 file). No
survivor is new, so no new trace was made. The bench is locked for this release, so no test was added.

Release 1.3
-----------

The same three draws on the 1.3 tree (with ``REVISION``) at 0.909 ns: sign-off's draw in the whole runs of
the 1.3 layout (recorded and release runs), and seeds 2 and 3 by ``make -j2 mutant-draws DRAWS="2 3"
DRAW_JOBS=5`` at 4c458fe, whose RTL, bench and sign-off configuration are those of c67af77 (only a
reason in ``tb/pending`` differs).

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - sign-off
     - 28 of 30
     - 19 of 20
     - 26 (``arlb_cdc_fifo.sv:65``), 32 (``arlb_lane.sv:262``), 111 (``arlb_seq.sv:413``)
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 10 (``arlb_sync.sv:12``)
   * - seed 3
     - 30 of 30
     - 17 of 20
     - 101 (``arlb_reset_sync.sv:11``), 102 (``arlb_lane.sv:89``), 104 (``arlb_lane.sv:103``)

The survivors are the seven sites of 1.2, at the same lines, and no survivor is new, so no new trace was
made. The patched 1.3.1 tree was drawn only by sign-off's own draw (28 of 30, 19 of 20).
