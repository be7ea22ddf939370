Testbench
=========

The testbench drives ``arlb`` at its ports only and checks every output against a transaction-level
reference model. Both are written from the interface page. The bench does not look inside the design,
uses no DPI and writes no files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/arlb_tb.sv``
     - top module ``arlb_tb``: clocks, resets, drivers, monitors, scoreboard and the runs
   * - ``tb/arlb_ref.sv``
     - package ``arlb_ref``: the reference model (path tables, windows, in-flight counters, registers,
       statistics) and its own random generator
   * - ``tb/bench.f``
     - the bench files, for both simulators
   * - ``tests/cases/bench_runs.txt``
     - the plusargs of each run
   * - ``tb/run_bench.sh``
     - builds the bench in Verilator and runs every entry of ``tests/cases/bench_runs.txt``
   * - ``tb/sim_runs.sh``
     - runs every entry of ``tests/cases/bench_runs.txt`` in the four-state simulator
   * - ``tb/x_check.sh``
     - runs ``+test=xcheck`` in the four-state simulator
   * - ``tb/core_period.sh``
     - prints the core period that the three scripts above run at
   * - ``tb/periods.sh``
     - runs the three scripts above at several core periods, for ``make bench-periods``
   * - ``tb/pending``
     - items known to fail, one row each with its figure and reason (in release 1.2 one row ``*``, which lets
       any item stand open while the speed grade is in work)

Drivers and sampling
--------------------

``clk_core`` takes its period from ``+period_ns`` and ``clk_link`` runs at 1.111 ns. The link clock starts
50 to 1,050 ps after the core clock, chosen by the seed. With a seed other than 1 its period also moves by
up to 5 ps, so the two clocks drift through every phase.

Outputs are sampled 20 ps before each rising edge and inputs change 100 ps after it, so no sample races an
edge in RTL or in a netlist without delays. Every descriptor carries a unique 32-bit id in bits
``[127:96]``, and the scoreboard finds each output by that id. Outputs are checked in acceptance order, so
that a descriptor on one lane waits in the scoreboard until every older one on the other lane has left.

``rst_link_n`` falls only where no ``clk_link`` edge follows within 470 ps. The interface leaves a link
transfer at an edge less than 450 ps after ``rst_link_n`` falls outside its rules, so the bench keeps that
case out, with 20 ps to spare, rather than judge it. This holds for every fall of ``rst_link_n``, with
``rst_core_n`` or without it. Where both fall together the core reset would clear such a transfer, but
the interface still places it outside the rules of the link reset, so the window is kept.

A fall of ``rst_core_n`` alone has no such window. The interface clears every transfer accepted after
``rst_core_n`` falls, and both link readies fall at once, so a link edge just after the fall has one
allowed outcome and the bench checks it. In ``core_reset`` with seed 3 at 0.909 ns in the four-state
simulator, 7 of the 14 falls of ``rst_core_n`` alone come less than 450 ps before a link edge, the closest
48 ps before it. Core edges need no window either, because a descriptor accepted just after
``rst_core_n`` falls is cleared with the rest and ``rst_link_n`` does not reach the core ports. Releases
need none. The interface counts each release in edges of the clock it serves, a release that meets an
edge included, and a wait at the release would stretch each reset beyond its minimum length.

Every reset change also keeps 30 ps before and 10 ps after each edge of either clock, so that it never
meets an edge or the sample taken 20 ps ahead of one. The minimum lengths are taken from the interface:
``rst_core_n`` for the longer of four core and four link cycles (4.45 ns), ``rst_link_n`` for four link
cycles (4.45 ns).

What is checked
---------------

For every output:

- the descriptor was accepted and leaves exactly once, on lane 0 if it is a config read or write;
- each lane delivers in acceptance order, and a waiting output holds its valid and data;
- bits ``[127:0]`` are as accepted (read data replaces ``[63:32]`` for status 3), and bits 131, 135 and
  ``[159:152]`` are zero;
- status, path and sequence number as the model gives them, and zero path and sequence for any status
  other than 0;
- no routed descriptor leaves with a number that its window could not hold, counting only the
  acknowledgments accepted before it left;
- register, statistic and entry read data.

At the ports, in every cycle:

- ``desc_ready`` and both link readies fall within 1 ps of their reset, and stay low while it is asserted;
- ``dec_valid`` is low from the first core edge of a core reset;
- ``desc_ready`` rises within 300 cycles of a core release;
- each link ready rises within four link cycles of a link release, and within twelve of a core release
  (see the readings below for a queue that was full);
- a link ready that falls outside its resets has taken at least eight words of its stream since the last
  core reset, because a core reset empties both crossing queues, each queue holds eight words, and a ready
  falls only for lack of room;
- no control output (``desc_ready``, ``dec_valid``, ``lnk_cong_ready``, ``lnk_ack_ready``) and no bit of
  a valid ``dec_data`` is unknown from the second core edge of the power-up reset on.

A run also fails when no descriptor leaves for 4,000 cycles while one is outstanding, and when it exceeds
60,000 cycles.

Outcomes that the interface leaves free
---------------------------------------

Where the interface makes an outcome exact, the model checks it exactly. Where it leaves the outcome
free, the model keeps every allowed value and checks that the output is one of them.

- Path choice is checked against an interval of cost for each candidate. A candidate that can be valid
  and whose lowest cost is not beaten by another's highest cost is allowed. With every interval reduced
  to one value this is the exact argmin with the lane's rotating pointer.
- A notification accepted at link edge ``a`` must be seen by a lookup accepted at ``c0 + 1`` or later,
  may be seen by one that left after ``a``, and is never seen by one that left before ``a``. This is the
  rule of "Notification and lookup", checked for every route and entry read. An output counts as left at
  the edge that takes it, which is later than the presentation on ``dec_valid`` that the rule names when the
  output waits, so the check is looser there.
- A config write of a path entry accepted at ``c0 + 1`` or later comes after the notification. Every
  lookup accepted behind the write must see the write, and must also see the notification unless a later
  write replaced it, so only that order meets both rules of the interface. A write accepted at ``c0`` or
  earlier may come on either side, except that a notification accepted after the write left comes after it.
- Each pointer follows the status-0 outputs of its own lane.
- Sweep steps are counted from the elapsed time. A row gets one step per ``256 * max(16, SWEEP_INTERVAL)``
  cycles while ``CTRL[0]`` is 1. The model does not track the phase of the steps, which only the spacing
  case of ``sweep`` checks (section Release 1.3).

The margins below bound "within a few cycles". Runs that need exact choices set ``INFLIGHT_SHIFT`` to 31,
which makes the in-flight term zero, or send each route only once the block is quiet.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Applies to
   * - uncounted decisions, cost
     - 8 older descriptors
     - ``INFLIGHT[p]`` used by a route's cost
   * - uncounted decisions, read
     - 12 older descriptors
     - ``INFLIGHT[p]`` returned by a config read
   * - acknowledgment applied
     - 40 cycles after ``c0``
     - credits in the counters, runs and errors in the statistics
   * - notification written
     - 100 cycles
     - ``STAT_CONG_APPLIED``, ``STAT_CONG_DROPPED``
   * - config write applied
     - between its acceptance and its output
     - the order between a notification and a config write to one entry accepted at ``c0`` or earlier
   * - descriptor statistics
     - 8 cycles after the output
     - ``STAT_ROUTED``, ``STAT_NOPATH``, ``STAT_CONFIG_ERRORS``
   * - sweep step
     - 64 cycles late
     - ages and stale costs
   * - init sweep
     - 400 cycles after the core release
     - start of the aging count

The cost margin follows from the interface, which lets a cost miss the decisions of up to three cycles
ahead of it: three pairs and the other half of its own pair. The ``inflight`` run also checks the other
side of that rule exactly, since a route accepted four or more cycles behind a decision must count it.

The read margin is wider because a register read takes its data when it is issued, which can be several
cycles after older pairs were issued. The design misses the pairs issued at the six edges before the read,
and the interface allows the decisions of the twelve route descriptors processed just ahead of a read to
be missing.

Readings of the interface
-------------------------

The interface does not settle the points below, and the bench reads them as follows.

- ``desc_valid = 2'b10`` (slot 1 alone) is a legal transfer. The ``latency``, ``backpressure`` and
  ``random`` runs use it.
- A reserved descriptor (kind 3) is paired like a route, so it may leave on either lane.
- For a config read with status 5, bits ``[63:32]`` are zero, as the interface's table of the output
  descriptor gives. Every config read carries random bits ``[63:32]``, so a design that passed the accepted
  bits through would fail.
- ``desc_ready`` is registered and high exactly when two of the eight intake entries are free at the next
  edge, outside reset and after the init sweeps (*Microarchitecture*, ``arlb_intake``). We take the
  condition as exact, not only as a bound. With both lanes stalled the block holds 2 x 2 descriptors in the
  output skids, 2 x 16 in the pair slots and 8 in the intake, 44 in all.
- A waiting descriptor is checked against the read of ``STAT_ACK_RUNS`` that first counts the run that
  frees it, relative to the other banks, not against a fixed cycle (see Sequence banks below).
- ``STAT_ACK_RUNS`` may or may not count a run that also counts in ``STAT_ACK_ERRORS``.
- An acknowledgment word with an erroneous run and a credit for path 6 or 7 counts twice in
  ``STAT_ACK_ERRORS``.
- A link ready can be low for lack of room at any time. The four link cycles after a release are read as
  the time in which the reset's own hold ends, so the bench checks that each ready rises at least once in
  that time, not that it stays high. When the stream's queue was full before a link reset (its ready was
  low outside a reset within the settle margin, or it took a word in the last two link cycles), the ready
  may rise only once the core has applied the last word accepted before the reset, so the limit then runs
  from that word's settle margin.
- A pair's two outputs are formed together, so when the younger waits for its window the older may wait
  with it.

Runs
----

All twelve runs take 3 to 5 s of Verilator time together. R1 to R10 are the findings of the plan review,
and S1 to S6 the cases of the second review, in the order of the design review page.

.. list-table::
   :header-rows: 1
   :widths: 15 55 12

   * - Run
     - Covers
     - Review case
   * - ``workload``
     - two route descriptors a cycle, a notification every 32 cycles, coalesced runs and per-path
       credits, ``dec_ready`` high, default sweep. Random messages, one message, and a stride of eight,
       1,500 cycles each after 300 of warm-up. Prints ``FIGURE decisions_per_cycle`` (the lowest of the
       three), then reads every counter.
     - R6, R8, S3, S4, S5
   * - ``latency``
     - lone descriptors into an empty block with the sweep off, in slot 0 or slot 1, each presented seven
       cycles after acceptance. Pairs of one message, of messages 64 apart (one sequence bank) and of
       random messages, and a reserved descriptor behind and ahead of a route. A config read and a route in one transfer,
       in either order, which must leave one after the other on lane 0. Prints ``FIGURE latency_cycles``
       for the lone descriptors.
     - R1
   * - ``regmap``
     - reset values of every register and of table entries, read and write with masks, writes to
       read-only and undefined addresses (status 5), reserved kind (status 4), ``STAT_CONFIG_ERRORS``.
       Two writes disabling paths 0 and 1 in one transfer followed by a route. A route in slot 0 that must
       not see a write in slot 1, and the same for a ``BIAS`` write. Candidates a few units apart with
       random weights and biases, routed exactly, then with an exact in-flight term. Every two paths tied at
       the lowest cost, even and odd, with both lanes' pointers set to each value.
     - R3, S2
   * - ``visibility``
     - same-group routes in every cycle around notifications of random cost, bursts in consecutive link
       cycles, with and without back-pressure, then entry reads against notifications. A config write of
       ``valid = 0`` followed by a notification (valid from the write, cost and age from the notification).
       Notifications taken during the init sweep after a core reset. Config writes accepted at ``c0 + 1``
       to ``c0 + 8`` of a notification to the same entry (see Config write behind a notification).
     - R5, S1
   * - ``window``
     - a group with every entry invalid and 40 descriptors of one message (status 1, no number, no stall).
       Same-message pairs. A full window released by an acknowledgment, with younger descriptors held
       behind it. Duplicate, late, beyond-next and already-clear runs. In each sequence bank, a full window
       freed by a single acknowledgment sent at ten offsets around the read-modify-write that finds it
       full, with a message of the same bank in the pair on either lane. An oversized credit, credits for
       paths 6 and 7, and an empty acknowledgment.
     - R1, R7, S3, S5
   * - ``link_reset``
     - ``rst_link_n`` asserted in each cycle of the crossing of an acknowledgment that releases a full
       window, and of a notification, then at random points of the traffic. Every accepted transfer
       must be applied.
     - R2
   * - ``core_reset``
     - each reset alone in mid-traffic, both together and overlapping, at the minimum lengths, with held
       transfers taken in the first cycle after each reset. ``rst_core_n`` alone and with ``rst_link_n``
       asserted in each cycle of the crossing of a notification and an acknowledgment, which must then
       leave no trace. Both crossing queues filled during the init sweep, the acknowledgment queue with
       the words of section Acknowledgment fills.
     - R2, S6
   * - ``backpressure`` (seeds 1 and 2)
     - random back-pressure on lane 0 (seed 1) or lane 1 (seed 2) with stalls of up to 40 cycles,
       random slot use, routes mixed with register and entry writes and reads. Order per message and per
       lane.
     - R3, S2
   * - ``sweep``
     - notifications every few cycles and a sweep step every 16 cycles, with routes and entry reads of
       other rows of the same banks. Then aging with ``SWEEP_INTERVAL = 5`` (acts as 16) and a stale age
       of 3, read back four times, about 4,200 cycles apart.
     - R4
   * - ``inflight``
     - coalesced runs and credits with in-flight reads every 50 cycles. Routes one to six cycles behind a
       decision that changes their choice, with the sweep off so that no sweep step stalls the issue
       between them. A group with path 3 as its only valid path, so that two
       decisions and a credit meet on one counter. A counter driven to saturation and emptied by one
       credit.
     - R6, R7
   * - ``random`` (seed 3)
     - everything at once with back-pressure on both lanes, notifications for paths 6 and 7, erroneous
       runs, a fast sweep and a link reset in a link cycle whose ``lnk_cong_ready`` is low for lack of
       room.
     - R3, R4, R7

Release 1.1 (path mask)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 added the path mask tests to the bench and the model. In 1.1 they stood as a patch on the frozen
1.0 files, applied to a copy of the tree. Since the fold they are part of ``tb/``, which is byte for byte the
locked 1.1 bench. The model takes ``PATH_MASK`` as a read-write register that the core reset clears, and a
route's candidates as the entries that are valid and unmasked. The mask tests join existing runs, because
sign-off allows twelve. P1 to P12 are the cases of the path mask review.

.. list-table::
   :header-rows: 1
   :widths: 15 55 12

   * - Run
     - Adds
     - Review case
   * - ``regmap``
     - reset value 0 and read-back of ``PATH_MASK``, with writes of ``0xFFFFFFFF``, ``0xFFFFFFC0``, ``0x3F``
       and random words (bits ``[31:6]`` read 0), and reads that carry random bits ``[63:32]``. ``BIAS[0]``
       to ``BIAS[3]`` after a mask write, and writes of ``0x0000D`` to ``0x0000F`` (status 5, nothing
       changes; since 1.3 ``0x0000F`` must then read ``REVISION``). For each path as the winner, masking it and then the next best until all are masked
       (status 1). Three-way ties across a masked path for each masked path and each pointer value. 80
       rounds of routes with random slot use and back-pressure and about 48 mask writes among them, each
       route checked for the mask in force at its place, routes ahead of and behind a write in one
       transfer included. A masked path made valid and cheapest by config writes and by notifications,
       with entry reads that return the stored valid bit. Fully masked routes of one message: status 1,
       exact ``STAT_NOPATH``, the next routed descriptor takes the old ``next_seq``, and fully masked
       routes of a message with a full window leave without waiting.
     - P1 to P5, P9
   * - ``workload``
     - a fourth pattern, random messages with one path masked. The printed figure is still the lowest
       pattern.
     - none
   * - ``inflight``
     - routes on a path before a mask write and on another after it, credits returning to the masked path,
       and an oversized credit while it is masked.
     - none
   * - ``core_reset``
     - a mask set through traffic and a core reset: the mask reads 0 and each masked path is chosen again.
     - none
   * - ``random``
     - 1,500 more cycles with mask reads and writes (one path, all but one, none, all, or a random word).
     - none

On the 1.1 RTL at 0.952 ns every run passed in both simulators. The workload patterns gave 1.861, 1.860,
1.859 and 1.859 (one path masked) decisions per cycle. On the 1.0 RTL, ``workload``, ``regmap``,
``core_reset``, ``inflight`` and ``random`` fail at their first access of ``0x0000C``, which has status 5 there. Twelve
copies of the model, each with one mask fault (the mask ignored, one bit ignored, one lane only, the mask
also written into ``BIAS[0]``, bits 6 and 7 stored, no clear on reset, a masked valid bit read back as 0, a
number taken by a fully masked route, the new mask one route late, credits or adds to a masked path
dropped), each failed at least one run. A mask applied one route early is caught only by the explicit
checks of ``regmap``, not by a model fault.

R9 and R10 are covered by the sign-off checks, not by the bench. ``xcheck`` is not in the run list. It is
a short run with traffic, back-pressure, slot 1 alone, both resets and an audit, which ``tb/x_check.sh``
runs in the four-state simulator. The script fails when the simulator fails or cannot run, when the last
line is not ``BENCH PASS``, and when the run does not report at least 1,000 checked edges of each clock. A
copy of the path bank model that returns X for every read made it fail, with ``dec_valid`` unknown.

Release 1.3 (revision register and sweep spacing)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes ``REVISION`` as a read-only register with the value of the release. The new cases join
existing runs, so the bench keeps twelve.

.. list-table::
   :header-rows: 1
   :widths: 15 67

   * - Run
     - Adds
   * - ``regmap``
     - ``REVISION`` after reset (``0x00001400``, status 3), and writes of 0, all ones, its inverse, its
       value with the low byte flipped and a random word, each with status 5 and the value read back
       unchanged.
   * - ``sweep``
     - sweep steps from the power-up reset with no write to ``SWEEP_INTERVAL`` or ``CTRL``. One entry of
       each of rows 0 to 7 is read every cycle from 32 cycles before its step is due, and the first read
       with age 1 marks the step. The steps must lie exactly one reset interval apart, and the first within
       4 cycles of one interval after ``desc_ready`` rises.

The spacing case follows the phase of the steps that the interface gives in "Sweep step": rows age from
row 0 after a core reset, and the first step comes one interval after ``desc_ready`` rises. Before this
case the model allowed 64 cycles of slack on a sweep step, so a reset interval a few cycles off passed
every run.

The 1.3.1 patch (``eco/sweep_interval/tb.patch``, which applies at a9a750c only) changes only the 1.3 model's
two constants,
``REVISION`` to ``0x00001301`` and the ``SWEEP_INTERVAL`` reset value to 268. On the 1.3 RTL the
patched bench fails ``regmap``, ``sweep`` and both ``backpressure`` runs, which read ``SWEEP_INTERVAL`` at
random. A copy of the 1.3 RTL with ``0x0000F`` writable failed ``regmap``, and one with a sweep step one
cycle late failed ``sweep``.

Config write behind a notification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules "Notification and lookup" and "Several writes to one entry" together fix the order of a
notification and a config write of the same entry once the write is accepted at ``c0 + 1`` or later. The
write then comes after the notification and stands. The model used to order the two by time alone. It took
the write as the later one only when it was accepted more than ``NOTE_SETTLE`` (100 cycles) after ``a``,
and as the earlier one only when it left before ``a``, so a write lost to a notification accepted up to 100
cycles before it passed every run. The model now orders a write accepted at ``c0 + 1`` or later after the
notification, in every run.

The cases close ``visibility`` and also run alone with ``+test=write_order``, which is not in the run list
because sign-off allows twelve runs. The sweep is off, ``INFLIGHT_SHIFT`` is 31 and ``BIAS[0]`` is 0.
Each case takes a group of its own (100 to 131) and one of its paths, 0 to 5 in turn:

- The path's entry is written to cost 10 and the other five paths to cost 100.
- A notification sets the path to cost 200.
- A config write of the entry (valid, age 5, cost 77) is accepted at exactly ``c0 + k``, alone in slot 0
  or in slot 1 behind a route of the group, and a route of the group follows at ``c0 + k + 1``.
- The entry is read as soon as the write has left and again 100 cycles later, each read with a route
  behind it, and once more after the last case.

The route ahead of the write must not choose the path, because it sees the notification's 200. Every
route behind the write must choose the path, and every read must return the written word.

Each ``k`` from 1 to 8 is sent alone and behind a route, once into an empty crossing queue and once behind
14 notifications to groups 160 to 175, which fill the queue. A full-queue case counts only if
``lnk_cong_ready`` was low at the link edge before ``a``, so that the notification waited behind a full
queue. The table writer takes at most one notification every four cycles, so the notification is still
queued at ``c0 + 8``. Every case also requires the write, and the route ahead of it, to be accepted at
exactly ``c0 + k`` and the route behind at ``c0 + k + 1``, and the run fails unless all 32 cases are
reached. A copy of the bench that sent four words ahead of the notification missed all 16 full-queue
cases.

On the 1.3 RTL the write is lost in 17 of the 32 cases, at 0.870, 0.909 and 0.952 ns in both simulators.
These are the write alone at ``c0 + 1`` into an empty queue and all 16 full-queue cases. Each read
returns the notification's cost and age under the write's valid and minimal bits, and every route behind
the write takes another path. Into an empty queue, a write behind a route or accepted at ``c0 + 2`` or
later reaches the table writer after the notification and stands. The first lines at 0.909 ns in
Verilator:

.. code-block:: text

   MISMATCH visibility t=8322.875 ns: id=3213 serial=3212 kind=0 group/addr=0x00064 message=600 accepted at edge 9146, output edge 9155 lane 0: chose path 1 (cost 100..100) over path 0 (cost 77..77), pointer 1, expected 0
   MISMATCH visibility t=8329.238 ns: id=3214 serial=3213 kind=2 group/addr=0x10064 message=64 accepted at edge 9154, output edge 9162 lane 0: read of entry path 0 group 100: expected one of 0xc54d got 0x0000c0c8
   MISMATCH visibility t=11207.132 ns: id=3414 serial=3413 kind=2 group/addr=0x11074 message=68 accepted at edge 12319, output edge 12328 lane 0: read of entry path 4 group 116: expected one of 0x854d got 0x000080c8
   write order: 32 of 32 cases reached, writes at c0 + 1 to c0 + 8, 35 writes in the run ordered behind a notification inside its settle margin

With the new order in the model, ``random`` with seed 3 also fails in Verilator at 0.909 and 0.952 ns. At
0.909 ns a config write of path 4 of group 9 was accepted at ``c0 + 13`` of a notification of cost 67 to
that entry, and a read 3,600 cycles later returned ``0x8143`` (cost 67 after one sweep step) where the
model allows only the written ``0xA85B`` or the same word one step older. In the four-state simulator
the run draws other traffic and passes. The other ten runs pass in both simulators at the three periods.
Writes accepted behind a notification within its 100-cycle margin, which the new order decides, are rare
in random traffic (three to six in ``random`` and ``backpressure``, none in the other runs), and they
are why the random runs had not found the fault.

A copy of the RTL whose table writer holds a config write while a notification of the same entry is
queued passed every run at 0.909 ns in the four-state simulator, and ``+test=write_order`` at core
periods from 0.80 to 1.0 ns with seeds 1 to 6. A copy of the 1.3 RTL with ``LANES`` at 1 failed the same
17 cases, and passed them with that table writer. Neither copy is part of the bench. On the 1.4 RTL,
whose table writer lets a config write supersede the queued notifications of its entry, all 32 cases pass
at 0.870, 0.909 and 0.952 ns in both simulators.

Tests for the mutant survivors
------------------------------

These tests were written for the survivors of the mutant draws on 1.0 and 1.1, and join existing runs.
They went into the 1.0 bench and reached 1.1 through its patch, and since the fold they are in ``tb/`` with
the rest. The init-fill acknowledgments of ``link_reset`` and ``core_reset`` were changed for a survivor of
the sign-off draw on 1.4. The table under Results names the test that catches each survivor.

.. list-table::
   :header-rows: 1
   :widths: 15 55 12

   * - Run
     - Adds
     - Review case
   * - ``visibility``
     - forwarding from every pending slot (0 to 8) into each of the six candidates on both lanes, with and
       without back-pressure. Notification bursts of 1 to 16 words, config writes taken between two
       notifications so that the queue fills to its last slot, and a pair of routes to the notified group
       accepted at ``c0 + 1``, then in a second part at ``c0``. Config writes of each path entry with a pair
       just ahead of the write and a pair just behind it. The run fails unless all 240 slot, path, lane and
       back-pressure cases are reached.
     - R5
   * - ``regmap``
     - for every two paths, every bit of the 12-bit cost and both orders, two valid candidates whose costs
       differ in that bit alone, routed as a pair so that both lanes decide. All config reads carry random
       bits ``[63:32]``, reads of undefined addresses included.
     - none
   * - ``window``
     - in each of the eight sequence banks: seven runs 64 or more numbers behind or ahead of a full window
       whose low six bits look like runs inside it, each an error that frees nothing. Pairs of two messages
       of one bank, so that a row is read every second cycle. A same-message pair that takes the last two
       numbers of a window holding 30, with one run at eight offsets and three link phases around it, so
       that the run is read one and two cycles after the pair. A descriptor held by a full window with 24
       reads of ``STAT_ACK_RUNS`` behind it, freed by one run at four offsets.
     - none
   * - ``link_reset``
     - 324 notifications offered in every link cycle, each to an entry of its own, while entry writes and
       routes keep the table writer busy and a link reset falls halfway, then every entry read back. 320
       acknowledgments offered in every link cycle with a link reset halfway: 256 runs that each clear one
       number of eight full windows with a credit of its own byte count, then credit-only words, erroneous
       runs, credits for paths 6 and 7 and empty words. The in-flight counters are read exactly and the
       windows filled again. Three core resets, each followed by both streams during the init sweep.
     - R2
   * - ``link_reset``, ``core_reset``
     - init-fill acknowledgments in laps of eight that alternate between credits and runs, so that two
       words of one queue slot always differ, and word 9 with two errors (section Acknowledgment fills).
       The fills used to repeat runs, credits and empty words every two or three words.
     - none
   * - ``backpressure`` (seeds 1 and 2)
     - both ``dec_ready`` held low until the block holds 44 descriptors (43 when fed single descriptors),
       then one output per lane at a time while a pair waits, the intake emptied two entries at a time, and
       lone descriptors in either slot until the intake holds seven. ``desc_ready`` is checked in every
       settled cycle against the intake's occupancy, the descriptors held less the 36 that the output skids
       and pair slots hold.
     - none

Forwarding slots
~~~~~~~~~~~~~~~~

The table writer shows its pending writes to the lanes in nine slots. Slot 0 holds the engine's operation,
and slots 1 to 8 the synchronized notification queue, oldest first. A lookup forwards from the slots as
they were loaded at ``I + 1``. The bench cannot see the slots, so it keeps its own account of the writer's
schedule from the link words it saw accepted and the rules of the table writer notes:

- A notification accepted at link edge ``a`` is synchronized at ``c0 + 1`` and can be taken by the engine
  from ``c0 + 2``.
- The engine takes one operation at an idle edge ``t`` and is idle again at ``t + 4``. It claims the bank
  port at ``t + 1`` and ``t + 3``, and no lookup issues at those edges.
- The sweep counter wraps every 16 edges after the issue edge of the ``CTRL`` write that starts it, and a
  step is due from the edge after a wrap. A due step is taken ahead of a notification.
- A config write at the head of the intake is taken once no pair issued at the two edges before, unless the
  previous operation was also a config write and a sweep step or notification waited one edge earlier.
- A pair issues at the first unclaimed edge after its acceptance, behind everything older.
- A notification taken at ``t`` is in slot 0 for the loads at ``t + 1`` to ``t + 3``. Before it is taken,
  its slot is one more than the number of older notifications still in the queue.

The bench sends nothing else while these checks run, so the account is exact. A development copy of the
bench that compared the account with the writer's own registers agreed on every take, every issue and the
slot of every lookup in 84 runs (14 core periods from 0.80 to 1.0 ns, seeds 1 to 6), over 110,382 takes,
452,816 edges and 41,810 lookups. That copy is not part of the bench.

The run reaches each slot by construction rather than by the phase of the two clocks. It sets
``SWEEP_INTERVAL`` to 16, starts the sweep, and keeps a config write to groups 1000 to 1015 ready for the
engine. The engine then works in frames of 16 edges. The notification taken at ``t`` opens a frame, config
writes are taken at ``t + 4`` and ``t + 12``, a sweep step at ``t + 8``, and the next notification at
``t + 16``. The queue changes only at ``t``. In a frame for slot 0 the queue is empty, so the second write
may come before the sweep step. Each frame serves one case, slot 0 first and then slots 1 to 8, each into
paths 0 to 5.

- Slot ``k`` of 1 to 8. At ``t`` the bench sends one notification behind the ``k - 1`` words still queued.
  Its pair is accepted at ``c0 + 1`` and issues at ``t + 6``, ``t + 8`` or ``t + 14``, before the next
  take. When the queue holds one word too few, a filler word to groups 1016 to 1023 goes ahead of the
  notification, which raises the queue by one for the following frames.
- Slot 8. The queue was full before ``t``, so the word is accepted only when the freed place has crossed
  back to the link side, at most four link cycles (about 4.45 ns) after ``t``. For any core period of 0.75 ns or
  more, ``c0`` is then at most ``t + 6`` and the pair issues by ``t + 14``.
- Slot 0. Into an empty queue the notification is sent for a link edge whose ``c0`` is ``t + 13`` or
  ``t + 14``. That window is two core periods wide and always holds a link edge. The pair is accepted at
  ``t + 14`` or ``t + 15`` and issues at ``t + 16``, the edge at which the engine takes the notification.

Without back-pressure the run needs exactly 54 frames at every period tried. With back-pressure the outputs
are held in two frames of three, and it needs 80. The 24 config write cases come before the sweep starts,
from a pair, the write and a pair behind it sent into a quiet block, which depends on core edges alone.

The sweep is needed for slot 8. Without it the engine takes a notification at ``t`` and again at ``t + 8``
at the latest, with one config write in between. The word that fills the queue again is accepted at least
three link cycles (3.33 ns) after ``t``, and its pair must issue at ``t + 6``, so ``c0`` must be at most
``t + 4``. That fails for a core period below 0.834 ns. A copy of the bench without the sweep reached all
240 cases from 0.84 to 0.99 ns, and 216 at 0.80 to 0.83 ns, missing every slot 8 case. The sweep ages each
row once in 4,096 cycles while the frames run, far from the stale age of 32, so every cost stays exact.

Path ``p`` of groups 900 + 4p to 903 + 4p toggles between cost 0 and 200 with each notification or config
write, and the other five paths stay at 100, so that seeing or missing an update changes the chosen path.
The model checks the choice exactly (``INFLIGHT_SHIFT`` = 31, ``BIAS[0]`` = 0). A pair counts for its slot
only if it was accepted exactly at ``c0 + 1``, and each lane is taken from the port the route left on. A
copy of the bench that sent no filler for slot 8 reached 216 of the 240 cases and failed after its budget
at 0.80, 0.909 and 0.952 ns. A copy of the RTL whose group compare of slot 8 was held at 0 failed the
model's check of the chosen path on 30 lookups at the same periods.

Cost bits
~~~~~~~~~

With every ``WEIGHT`` at 15 and the in-flight term zero, each cost is 15 times the remote cost plus the
bias, so any cost from 0 to 4,080 can be set exactly. Path ``i`` is a minimal entry and takes its bias from
``BIAS[c][7:0]``, path ``j`` from ``BIAS[c][15:8]``, and the other four paths are invalid. The weights and
biases found before the test are written back after it. A copy of the RTL whose compare of paths 2 and 5
held bit 11 of path 5's cost at 0 passed ``regmap`` without these cases and failed with them.

Sequence banks
~~~~~~~~~~~~~~

The three bank tests close the ``window`` run with ``CTRL[0]`` at 0, so that no sweep step takes an issue
cycle. Bank ``b`` uses messages ``768 + 8b``, ``832 + 8b`` and ``896 + 8b``, whose ``message[5:3]`` is
``b``, and no other test uses them.

The interface leaves the cycle in which a run is applied free. The specification serves a waiting request
in the read-modify-write that applies the run that frees it (*Sequence unit*). The reads of
``STAT_ACK_RUNS`` issue one a cycle behind the waiting descriptor, so the first read that counts the run
marks the cycle in which it was applied. The wake timing test requires the waiting descriptor's output to
follow that read by the same number of cycles in every bank and at every offset. The first measurement is
the reference, and on the RTL every one gives one cycle. This assumes that config reads issue one a cycle,
which holds while no config write, notification or sweep step takes an issue cycle.

Link streams and intake ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new check failed on a planted fault in a copy of the RTL: reads of undefined addresses that echo bits
``[63:32]`` (``regmap``, ``backpressure``, ``random``), crossing queues with room for six words (the link
ready check), and for nine (entry reads and statistics of ``link_reset``), the acknowledgment queue alone
with room for nine (the init-fill statistics), and the intake threshold at four entries (both
``backpressure`` runs).

Reset placement
~~~~~~~~~~~~~~~

The bench's time in picoseconds goes through a real variable before it is rounded. A cast of
``$realtime * 1000.0`` loses the fraction of a nanosecond in Verilator, which would place resets up to a
nanosecond away from the planned point, outside the clearances of section Drivers and sampling.
``link_reset``, ``core_reset``, ``random`` and ``xcheck`` pass with seeds 1 to 12 in Verilator at
0.909 ns, and the first three also in the four-state simulator. There ``xcheck`` fails with seeds 7 and
10, on a read of ``STAT_CONG_APPLIED`` accepted a few cycles after ``desc_ready`` rises from a core
reset. The notifications accepted during the init sweep wait for the table writer until the sweep ends,
so the count lags the model's 100-cycle margin (with seed 7, 1 where the model requires 8 to 10).

Cases at any core period
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the bench at the core period of the design's settings, so every case whose timing depends
on the ratio of the two clocks is placed from the edge times of the run and counted. A run fails with a
MISMATCH line for each case that it did not reach.

A reset in a crossing is placed relative to the link edge ``a`` that takes a marked word. A core case ``k``
is a reset that falls after exactly ``k`` core edges following ``a``, so case 0 falls before ``c0``. A link
case ``i`` falls after exactly ``i`` link edges following ``a``. In an idle block the core side reads the
word at ``c0 + 2``. The table writer writes a notification at ``c0 + 5``, and the sequence unit writes an
acknowledgment run at ``c0 + 6`` (table writer and sequence unit notes). The core cases run to one edge
past the write, 7 for a notification and 8 for an acknowledgment. The read reaches the link side through
two synchronizer flops and the ready register, so a full queue's ready can show it at the third link edge
after the read, at most ``3 Tcore + 3 Tlink`` after ``a``. The link cases run to that edge, which gives
``4 + floor(3 Tcore / Tlink)`` cases, six for core periods from 0.741 to 1.110 ns.

Each reset is aimed at the first point of its case, 20 ps or more after its start, at which a reset may
fall (section Drivers and sampling), and the case is counted from the time at which the reset actually
fell. For core case 0 the word is sent so that ``a`` leads the next core edge by at least 300 ps. A case still
missing is tried again with a new word, up to three times. One reset usually reaches a core case and a
link case at once, so 27 cases take 8 to 18 resets.

The queue fills do not depend on the ratio. The core side reads nothing during the init sweep (258 core
cycles), and in the notification stream the table writer takes at most one notification every four core
cycles, fewer than the link delivers at any core period above 0.28 ns.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Run
     - Cases counted
     - Printed
   * - ``latency``
     - a reserved descriptor behind a route in one transfer (4 pairs) and ahead of one (4 pairs), into an
       empty block
     - reserved descriptors on lane 1 beside a route on lane 0 in 4 of 4 pairs, on lane 0 in 4 of 4
   * - ``window``
     - in each bank, the single run frees the full window ahead of the request (the held descriptor leaves
       within eight cycles) at one or more of the ten offsets, and after it at one or more
     - windows freed ahead of the request, per bank, of 10
   * - ``link_reset``
     - ``rst_link_n`` in the 27 cases. The notification stream takes all 324 words and its link reset falls
       in a link cycle with ``lnk_cong_ready`` low for lack of room. The acknowledgment stream takes all 320
       words and its link reset falls within two link cycles of a taken word. After each init-fill core
       reset both queues are seen full and take 16 words or more, so both pointers wrap. The notification
       queue is seen full at all 16 read positions, the acknowledgment queue at one or more (the interface gives no count of words at which a ready falls, so the position is not fixed).
     - ``asserted in 27 of 27 cycles of a crossing``, words taken of each stream, first falls and words in
       all per core reset, read positions seen full
   * - ``core_reset``
     - ``rst_core_n`` alone and with ``rst_link_n``, at the minimum lengths, in the 27 cases each. A
       notification and an acknowledgment are taken at one link edge in an idle block, and each reset is
       counted for both. Both queues seen full during the init sweep.
     - ``asserted in 27 of 27 cycles of a crossing`` for each reset, first falls
   * - ``random``
     - the link reset falls in a link cycle with ``lnk_cong_ready`` low for lack of room
     - link resets with the notification queue full

Each gate failed once in a copy of the bench with the case left out: a reset aimed one core cycle late in
core case 3, no notification stream and shorter init fills, no notifications in ``random``, no reserved
descriptor ahead of a route, every window run sent late, the acknowledgment stream's link reset after the
stream, no acknowledgments in the init fills, the queues left empty in the init sweep of ``core_reset``, and
words dropped from a stream.

Window fills
~~~~~~~~~~~~

``window`` clears every entry of group 300 at its start and leaves the group without a candidate. With
``+seed=4`` the run failed at 0.952 and 0.909 ns with "descriptor of message 4 left with a full window": one
of the 32 routes that filled the window of message 4 had drawn group 300, left with status 1 and took no
number, so the window held 31 numbers and the watched descriptor rightly took the 32nd. The model agreed
with the design; the bench's directed check assumed a full window. Whether a fill draws group 300 depends on
the core period, because ``dec_ready`` is drawn from the same generator at every core edge. The routes that
fill or wait on a window now draw groups below 256, and each wait test first requires the model to hold
exactly 32 numbers, which a copy of the bench that put one fill route on group 300 failed. ``window`` then
passed with seeds 1 to 20 at 0.952 and 0.909 ns. The same draws in ``window_race`` had counted a short fill
as a window freed ahead of the request; every bank still had two real cases of each kind.

Acknowledgment fills
~~~~~~~~~~~~~~~~~~~~

Once the sequence unit has initialized its windows, 128 cycles after a core reset ends (*Sequence unit*),
it takes an acknowledgment every cycle, faster than the link delivers them. The acknowledgment queue
therefore fills only during those 128 cycles. Every window is then empty and every in-flight counter is
zero, and no route can come before ``desc_ready`` rises, about 130 cycles later. A run of a fill can only be
an error and a credit can only underflow, so the words of a full queue show only in ``STAT_ACK_ERRORS`` and
``STAT_CREDIT_UNDERFLOW``, and not in ``INFLIGHT`` or a window.

The three fills of ``link_reset`` (24 words each) and the fill of ``core_reset`` (20 words) send the same
acknowledgments. Word ``k`` shares its queue slot with words ``k - 8`` and ``k + 8``.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
     - Counts in
   * - 0 to 7, 16 to 23
     - credit of ``k + 1`` bytes for path ``k mod 6``
     - ``STAT_CREDIT_UNDERFLOW``
   * - 8, 10 to 15
     - run of message 0 from number ``k``, one number
     - ``STAT_ACK_ERRORS``
   * - 9
     - the same run and a credit for path 7
     - ``STAT_ACK_ERRORS``, twice

Two words of one slot always differ. A word written over an unread word of its slot, or a slot read a
second time in place of a word that was never written there, therefore moves one count from one of the two
statistics to the other. The core side reads word 0 into its output register before the queue fills, so the
full queue holds words 1 to 8, and a queue that takes one word too many writes word 9 over word 1. That
exchange removes an underflow and adds two errors. Every exchange in another slot moves one count between
the two, so no set of them can balance it.

The earlier words let two exchanges balance. Mutant 15 of the sign-off draw on 1.4 holds bit 1 of the
acknowledgment queue's read pointer, as the write side sees it through its synchronizer, at 1. The write
side then sees read pointer 1 as 2, 0 as 3, 6 as 5 and 7 as 4, and the same eight higher. In every fill it
takes ten words where the design takes nine and writes word 9 over word 1. While the queue drains after the
init sweep it can also see 7 as 4, and a push then moves the write pointer without writing the
slot, so word 4 is read a second time in place of word 12. With the earlier words the second exchange undid
the first in every count (an underflow for an error and back in ``core_reset``, one underflow each way in
``link_reset``). In sign-off's Verilator runs the counts matched after every fill, and the mutant survived.
In the four-state simulator the first fill of ``link_reset`` had only the first exchange, and the run failed.

With the new words, a copy of the RTL that ORs ``4'b0010`` into the synchronized read pointer of the
acknowledgment queue (not the notification queue) fails ``link_reset`` after each of its three fills and
``core_reset`` after its fill, in Verilator and in the four-state simulator at 0.870, 0.909 and 0.952 ns.
The other ten runs pass on it at 0.909 ns. The first lines of ``link_reset`` in Verilator at 0.909 ns:

.. code-block:: text

   MISMATCH link_reset t=5688.593 ns: id=4200 serial=4199 kind=2 group/addr=0x00025 message=0 accepted at edge 6243, output edge 6257 lane 0: read of 0x00025: expected 0x00000009 got 0x0000000a
   link_reset: after core reset 0, 8 notifications and 10 acknowledgments taken before the first fall, 24 and 24 in all
   MISMATCH link_reset t=6271.262 ns: id=4237 serial=4236 kind=2 group/addr=0x00024 message=0 accepted at edge 6885, output edge 6898 lane 0: read of 0x00024: expected 0..8 got 9
   MISMATCH link_reset t=6272.171 ns: id=4238 serial=4237 kind=2 group/addr=0x00025 message=0 accepted at edge 6885, output edge 6899 lane 0: read of 0x00025: expected 0x00000009 got 0x0000000b
   MISMATCH link_reset t=6273.080 ns: id=4239 serial=4238 kind=2 group/addr=0x00026 message=0 accepted at edge 6887, output edge 6900 lane 0: read of 0x00026: expected 0x00000010 got 0x0000000f

The first and third fills had both exchanges (one error too many), and the second only the one in slot 1
(two errors too many, an underflow missing, and nine runs where at most eight can count). A copy whose
acknowledgment queue alone has room for nine words also fails both runs in the four-state simulator.

Results
-------

On the 1.4 RTL all twelve runs pass in both simulators at 0.870, 0.909 and 0.952 ns, and
``tb/x_check.sh`` passes at the same periods. ``workload`` gives 1.86 decisions per cycle at each period,
and ``latency`` seven cycles. Over all runs, line coverage is 99.9% (808 of 809) and branch coverage
99.7% (308 of 309). The one point left is the default arm of the table writer's state decode, which no
state code reaches. On the folded RTL at 0.909 ns, sign-off's lock, design and bench checks pass
(commit 21cf3d5), with 1.85 decisions per cycle and a latency of seven cycles.

The mutant draws below were made before the fold, on the 1.0 RTL and on the patched 1.1 copy. The mutant
check of the sign-off draw caught 28 of 30 drawn mutants and 19 of 20 in control logic, on 1.0 and on 1.1,
in about twelve minutes with three cores. The draw with seed 2 caught 29 of 30 and 20 of 20, and the one
with seed 3, with the test for its survivor 18, 30 of 30 and 18 of 20 with the bench before its change for
any core period, and 17 of 20 after it, at 0.952 ns and at 0.909 ns (``runs/mutant_draws.rst``). The lost
catch is 101 of seed 3, in the table below. The table lists every survivor that these draws left before the
tests of the section above, and what each test now gives. ``scripts/mutant_trace`` compares every port at every core
and link edge of all twelve runs with and without a mutant.

On the 1.4 RTL the sign-off draw caught 28 of 30 and 19 of 20 in control logic with the earlier init-fill
words. It left 32, 110 (the change of 111 on 1.0) and a new survivor, 15. The mutant check has not been run
since the words changed. A bench built from the draw's mutated netlist, as ``scripts/mutant_trace`` builds
it, fails ``link_reset`` and ``core_reset`` with mutant 15. With 32 and with 110 it passes all twelve runs,
and every port equals the unmutated design's at every edge. The 1.4 draw names the unmutated top
``rtl17.sv`` and adds ``arlb_metal_revision``, which the script does not yet take, so these traces come from
a copy of the script with both changes. The draws with seeds 2 and 3 have not been made on 1.4.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Draw, mutant
     - Change
     - Result
   * - sign-off, 26
     - acknowledgment queue: bit 2 of ``wr_pointer + 4'd1`` stuck at 0 in the room test of a push
       (``arlb_cdc_fifo``)
     - survives on 1.0 and 1.1. The changed bit matters only when a push fills the queue at read pointers
       4 to 7 or 12 to 15, and the queue fills only during the init sweep, at read pointer 1. Ports equal
       in all runs. On 1.4, where the sum also forms the next write pointer, it is caught by
       ``backpressure`` with seed 1.
   * - sign-off, 32
     - lane 0: bit 0 of path 4's cost stuck at 1 in the compare with path 0 (``arlb_lane``)
     - survives. In an even tie both paths become winners, whose numbers ORed give 4, the right answer.
       The cost bit tests in ``regmap`` reach the tie. Ports equal in all runs, on 1.4 too.
   * - sign-off, 111 (110 on 1.4)
     - bank 1: load enable of ``p2_hit2`` stuck on (``arlb_seq``)
     - survives. The register is read only in the cycle after it loads in both designs. Ports equal in
       all runs, on 1.4 too. ``window`` fails on a copy with ``p2_hit2`` held at 0.
   * - sign-off on 1.4, 15
     - acknowledgment queue: bit 1 of the read pointer's Gray code after the write side's synchronizer
       stuck at 1 (``arlb_sync``)
     - caught by ``link_reset`` and ``core_reset``, the init-fill statistics (section Acknowledgment
       fills). With the earlier words it survived, because the two exchanges of words that it makes in a
       fill balanced.
   * - seed 2, 0
     - lane 0: group compare of a pending slot stuck at 0 (``arlb_forward``)
     - caught by ``visibility``, forwarding from slot 8
   * - seed 2, 20
     - lane 0: a path constant inverted in the forwarding select (``arlb_forward``)
     - caught by ``visibility``, forwarding from slot 3 into path 3
   * - seed 2, 10
     - acknowledgment queue: read pointer synchronizer's first stage, bit 0 stuck at 0 (``arlb_sync``)
     - survives. The only change at the ports is that ``lnk_ack_ready`` falls after eight words instead of
       nine during the init sweep (``link_reset`` and ``core_reset`` differ there, the other runs are
       equal). The interface gives no count of words, and every word is still applied.
   * - seed 2, 17
     - bank 3: ``p2_distance_high_zero`` never loaded (``arlb_seq``)
     - caught by ``window``, far runs
   * - seed 2, 27
     - bank 7: ``given[1]`` stuck at 0 into ``p3_given`` (``arlb_seq``)
     - caught by ``window``, a run read one cycle after a pair that took two numbers
   * - seed 2, 21
     - bit 1 of the ready threshold ``DEPTH - 2`` inverted (``arlb_intake``)
     - caught by both ``backpressure`` runs, the stalled block takes 42 descriptors
   * - seed 2, 98
     - bank 6: ``p1_wake`` inverted (``arlb_seq``)
     - caught by ``window``, wake timing
   * - seed 3, 18
     - bank 0: ``p2_count[0]`` stuck at 0 in the run's upper bound check (``arlb_seq``)
     - caught by ``window``, runs that end exactly at ``next_seq`` (``STAT_ACK_ERRORS`` reads ``0xfe`` for
       ``0xff``)
   * - seed 3, 102
     - lane 1: bit 0 of the status constant of a config write (``arlb_lane``)
     - survives. Every config descriptor leaves alone on lane 0, which the bench checks for every output,
       so lane 1 never issues a config write. Ports equal in all runs, on 1.0 and 1.1.
   * - seed 3, 104
     - lane 1: ``s1_lookup`` stuck at 1 (``arlb_lane``)
     - survives. The flag only enables the load of the read registers, which routes load anyway. A
       reserved descriptor then loads them too but uses no candidate (status 4, no sequence number, path
       0, pointer unmoved). Ports equal in all runs, on 1.0 and 1.1. ``latency`` sends four reserved
       descriptors on lane 1 beside a route on lane 0 and four on lane 0 beside a route on lane 1, and
       fails unless all eight leave so.
   * - seed 3, 101
     - the first flop of the core reset synchronizer without its reset (``arlb_reset_sync``)
     - survives with the bench for any core period, at 0.952 and 0.909 ns. The core leaves reset one cycle
       early, and ``desc_ready`` rises 258 cycles after the release instead of 259, within the interface's
       300. The queues' cleared write pointers reach the core before it leaves reset, so nothing is lost or
       kept. The earlier bench failed it only because the shifted phase left slot 8 of ``visibility``
       unreached.

The window test for survivor 18 sends, in each bank, a full window and one run whose last number is
``next_seq``, of 3, 2 and 31 numbers, reads ``STAT_ACK_ERRORS`` exactly after the acknowledgment margin, and
clears the window with a second run. It adds about 3,700 cycles to ``window``.

What is not checked
-------------------

- Which lane a route descriptor leaves on once the block is busy, and that lane 1 never delivers more than
  two outputs younger than one still waiting on lane 0.
- Which of seven or eight cycles a pair accepted together takes, and the latency of a config descriptor.
  ``latency`` holds a lone route descriptor to seven cycles exactly, and a pair to seven or eight, to one
  output edge and to the older on lane 0. The bench builds the block with ``LANES = 2`` only.
- The link edge at which the readies rise after a core release, which the bench allows twelve link cycles.
- The exact cycle in which a credit or run is applied, or a sweep step is seen, beyond the margins above.
  The spacing of sweep steps is checked exactly only after the power-up reset, for rows 0 to 7, not after a
  core reset in the middle of a run.
- That every lookup takes the same side where the order of a notification and a config write is free (a
  write accepted at ``c0`` or earlier). The model allows either value for each lookup on its own.
- Statistics wrap-around, which no short run reaches.
- ``STAT_CREDIT_UNDERFLOW`` while decisions and credits race on a counter near zero. Underflow is made
  only in quiet conditions.
- Sequence numbers past ``2^16``. The longest stream uses about 3,600 numbers of one message.
- A stale age of 0 or 63, and changes to ``AGING`` while entries are aging.
- ``scan_en`` high and ``scan_out``, which belong to the scan shift simulation.
- ``desc_ready`` while outputs are leaving. It is checked only in cycles where both lanes have been
  stalled long enough for the block to settle (``backpressure``).
- The exact number of words that a link stream takes while the core side is stalled. The bench requires
  at least eight. During the init sweep the design takes nine acknowledgments (eight in the queue and one
  that the core side has already read) and eight notifications, and the documents give neither figure.
- Resets in the later cycles of a crossing while the block is busy. The crossing cases of ``link_reset``
  run in background traffic, where a busy table writer or sequence bank can write later than the idle
  schedule that the cases follow; ``core_reset`` places its cases in an idle block.
- A reset in each cycle of the read pointer's way back to the link side. The ports show that way only
  when a queue is full, and a full queue meets a link reset once in ``note_stream`` and once in
  ``random``, not once per cycle.
- The late column of a crossing. The bench's account of the table writer's schedule, like the RTL
  simulation, takes the synchronizer's early column; a netlist run that resolved late would shift the
  slot of some lookups, and ``visibility`` could then miss cases (its model checks would still hold).
- Pairs accepted at ``c0`` in ``visibility`` come from random bursts, not by construction; every run at the
  three periods had more than 350 of them.
- ``LANES`` at 1. The bench drives the block with its default of two lanes, as sign-off builds it.
- Link periods other than 1.111 ns (and its up to 5 ps of drift per seed). The forwarding frames hold for a
  core period of 0.75 ns or more at this link period.
- The acknowledgment queue full at any read position but 1. Once the sequence banks are initialized the
  core side reads one acknowledgment a cycle, faster than the link can deliver, so the queue fills only
  during the init sweep, after one word has been read. The notification queue is seen full at all sixteen
  read positions, because the table writer is slower than the link.
- An exchange of two acknowledgments of one kind in a queue filled during the init sweep, and exchanges
  outside slot 1 that balance. Those words can show only in two statistics (section Acknowledgment fills).

Running
-------

``tb/run_bench.sh`` builds the bench with the RTL (``rtl/arlb_pkg.sv``, the other ``rtl/*.sv`` and
``tb/models/*.sv``), runs each entry of ``tests/cases/bench_runs.txt`` with ``+period_ns`` set to the core
period, and prints one line per run and a final count. It exits non-zero on any failure. Names of runs given
as arguments select a subset. ``tb/sim_runs.sh`` runs the same list in the four-state simulator, and
``tb/x_check.sh`` runs the four-state check. The scripts write under ``build/tb/`` unless ``ARLB_TB_OUT``
names another folder, and ``ARLB_RTL_F`` names another file list for the design. The simulator commands
themselves are in ``tools/``.

The core period is that of ``clk_core`` in ``design.json`` (0.909 ns in release 1.2), as sign-off takes it,
unless ``ARLB_PERIOD_NS`` gives another for a trial. ``tb/core_period.sh`` fails when neither gives a number.
``make bench-periods`` runs all three scripts on the tree at each period of ``BENCH_PERIODS`` (0.952, 0.909
and 0.870 ns) and fails on any failure. ``make mutant-draws`` makes the draws of ``DRAWS`` (sign-off's own
draw and seeds 2 and 3) with ``signoff/arlb.toml`` at the design's period. ``make period-draws`` makes the
same draws on a copy of the tree (``scripts/period_copy``) whose ``design.json`` has ``clk_core`` at
``PERIOD`` (0.952 ns unless given).
