Release 1.4: a new base for two function faults
===============================================

Release 1.4 implements the 1.3.1 function again from the RTL, in the 1.3 outline and pin order, with two
faults of the 1.3 RTL mended. The flow and sign-off figures below come from the runs named in each table, on
the layout built by the flow of this release.

Config write lost to an older notification
------------------------------------------

A config write of a path entry accepted at ``c0 + 1`` or later of a notification of the same entry lost its
cost and age to that notification. The table writer took the write ahead of the notifications already in the
link FIFO, and the pending set ranked the FIFO's entries as newer than the engine's operation, so the older
notification was applied last, both in the banks and in forwarding. The reference model of the testbench
ordered a config write against a notification by time windows 100 cycles wide, so the random runs never
failed on it.

The writer now stamps each FIFO entry, in the cycle in which it enters the synchronized count, with the
number of config writes accepted up to two edges before, and a config write of the same group and path whose
own number is not below the stamp supersedes the entry (table writer notes, section Config writes against
older notifications). The write's wait and the order against later notifications are unchanged.

The testbench gained 32 write-order cases at the end of the ``visibility`` run (``+test=write_order`` runs
them alone): a config write accepted at each of ``c0 + 1`` to ``c0 + 8``, alone or behind a route of the
same group, into an empty crossing queue and behind 14 queued notifications to other entries, with reads and
routes after it. The reference model now orders a config write accepted at ``c0 + 1`` or later after the
notification in every run. Both simulators, core periods 0.870, 0.909 and 0.952 ns:

.. list-table:: Write-order cases
   :header-rows: 1

   * - RTL
     - Write-order cases
     - ``random`` seed 3
   * - 1.3 (6c60e86)
     - 17 of 32 lose the write: the write alone at ``c0 + 1`` into an empty queue, and all 16 queued cases
     - fails in Verilator at 0.909 and 0.952 ns (a write accepted at ``c0 + 13``, read back as ``0x8143``
       where ``0xa85b`` was written)
   * - 1.4
     - 32 of 32 pass
     - passes

.. code-block:: text

   MISMATCH visibility t=8329.238 ns: id=3214 ... read of entry path 0 group 100: expected one of 0xc54d got 0x0000c0c8
   write order: 32 of 32 cases reached, writes at c0 + 1 to c0 + 8, 35 writes in the run ordered behind a notification inside its settle margin
   238 mismatches / BENCH FAIL

The bench builds only ``LANES = 2``. Copies of the RTL with ``LANES = 1`` were run by hand in the four-state
simulator at 0.909 ns: the 1.3 copy failed the same 17 cases, and the 1.4 copy passes ``+test=write_order``
(32 of 32). In ``visibility`` both copies stop with no progress after 15,000 cycles, because the bench holds
``dec_ready`` low while the block presents an output on lane 0, so that run says nothing of one lane.

Link FIFO write side exposed to a reset's assertion
---------------------------------------------------

The pushes of the two crossing FIFOs came from the port ready flops, which the port reset synchronizer clears
asynchronously, and they drove the pointer, Gray pointer and word enables of the write sides, which a link
reset does not clear. A reset falling close to a ``clk_link`` edge could let these flops take different
values of the push. One STA session on the 1.3 layout (the flow's own extraction, SS, OpenSTA's clear arcs
enabled for the session, which neither the flow nor sign-off times) gave these delays from the pin, setup
not included:

.. list-table:: Reset pin to the FIFO write side, 1.3 layout, through the two clear arcs
   :header-rows: 1

   * - From
     - ``lnk_cong_ready`` pin
     - ``wr_pointer``, ``wr_gray`` D
     - word flops D (648)
   * - ``rst_link_n``
     - 560.3 ps
     - 738.5 ps
     - 767.8 ps
   * - ``rst_core_n``
     - 669.8 ps
     - 848.0 ps
     - 877.3 ps

Nothing bounded these paths, so an edge up to about 0.8 ns after ``rst_link_n`` fell could split a push,
against the 100 ps that the Interface stated.

In 1.4 the Gray write pointer is the only write-side state that a push changes, and a push changes one of
its bits. The slot at the pointer is written at every edge with room, and the binary pointer is decoded from
the Gray pointer. ``scripts/push_split`` proves with Yosys's SAT solver, from every state, that the next
states of every ``wr_clk`` flop of each FIFO with the push at 0 and at 1 differ in at most one bit:

.. list-table:: make check-push-split
   :header-rows: 1

   * - RTL
     - Notification FIFO (21 bits)
     - Acknowledgment FIFO (60 bits)
   * - 1.3
     - FAIL: the push reaches ``wr_pointer``, ``wr_gray`` and all eight word slots
     - FAIL: the same
   * - 1.4
     - PASS
     - PASS

The window that remains after a reset falls then needs a bound. Three ways were tried:

.. list-table:: Bounding the window after a link reset
   :header-rows: 1

   * - Design and constraint
     - Result
   * - readies and pushes gated by both reset pins at the ports, 300 ps bounds that add back the mean clock
       arrival from sign-off's helper at SDC read
     - the flow missed the bound by 90 ps, because it reads the SDC before any parasitics and the helper's
       mean came out 120 ps below the reference register's arrival
   * - the same gate, 350 ps bounds counted from 1.1's mean arrival less 10 ps
     - sign-off slack passed (worst: ``rst_core_n`` to a Gray write pointer, 271.5 ps plus 30.1 ps setup,
       +10.6 ps), but sign-off sdc failed: the bounds to the ready ports came to 1.529 ns (func) and
       4.969 ns (shift), over the specification's 0.909 ns for any set_max_delay. With 400 ps of input delay
       and 560 ps of output delay, no bound under 0.909 ns can time a gate from a reset pin to a ready port.
   * - ready flops at the ports as in 1.3, cleared by the synchronizer and by ``rst_link_n`` through one
       gate; ``rst_link_n`` gates the pushes
     - the push gate falls under the pins' 909 ps bound (at most 400.9 ps from the pin with 1.1's arrival
       less 10 ps). The ready clear runs through a clear arc, which sign-off does not trace: the flow times
       it with clear arcs traced, and ``make check-reset-window`` checks both on the final layout against
       450 ps. The first layout of this kind, with the ready clear untimed, gave 379.5 ps and the next
       568.7 ps; timed, 279.2 ps.

.. list-table:: make check-reset-window, release 1.4 layout, flow extraction at SS
   :header-rows: 1

   * - Path
     - Ends
     - Time
   * - ``rst_link_n`` to the push D pins, setup included
     - 10
     - 286.2 ps (``lnk_ack_ready`` flop)
   * - ``rst_link_n`` to the ready pins
     - 2
     - 279.2 ps (``lnk_cong_ready``)

On the 1.3 layout the check fails with no path through a push gate. A core reset keeps to the synchronizers,
since the write sides are reset at the first link edge after it. The testbench now asserts ``rst_link_n``
only where no ``clk_link`` edge follows within 470 ps. Its earlier guard kept only edges after the fall out,
and in the four-state simulator ``link_reset`` then asserted the reset on the very edge of a transfer, which
the bench counted and the block, gated at once, did not take.

The proof is at the logic level. Glitches and hazards of the gate netlist, and the resolution of the one flop
that may sample a changing push, are not covered.

Clock tree
----------

The new netlist (13,604 registers against 13,496) changed the core tree's clustering. With the 50 ps slew aim
of 1.3 the first placement gave paths of six to eight buffers and a mean 28 ps later than 1.3's, and ``make
check-clock`` put the core port registers 12.9 ps after 1.1's at SS. The slew aim was the one setting whose
change had moved the tree's depth before (*Floorplan implementation*, section Clock tree), so aims from 50 to
57 ps were built on the same placed database. The mean moves by up to 16 ps with the aim and follows no
trend, and it moved again with each placement that the constraint changes below gave:

.. list-table:: Core tree's mean arrival after tree synthesis, flow estimate at SS (ps)
   :header-rows: 1

   * - Placement
     - 50 ps
     - 51 ps
     - 52 ps
     - 53 ps
     - 54 ps
     - 55 ps
     - 57 ps
   * - first (reset bounds at SDC read)
     - 281.0
     -
     - 252.4
     -
     -
     - 256.5
     - 254.3
   * - ready gate at the ports
     - 255.3
     - 249.1
     - 257.6
     - 255.0
     - 261.3
     -
     -
   * - release 1.4 (ready flops, flow-timed ready clear)
     - 252.2
     - 257.8
     - 250.7
     - 265.0
     - 254.1
     - 266.6
     -

A larger sink cluster (48) and a skew aim of 60 ps gave no earlier tree. The release layout takes 52 ps,
and its routed port registers are 7.8 ps (SS) and 6.3 ps (FF) after 1.1's for ``clk_core`` and 2.3 and
7.6 ps for ``clk_link`` (``make check-clock``).

Sign-off
--------

Sign-off runs with ``--only`` on the working tree came first: slack after the constraint change (48 of 48
items, at 56e88a4's layout), every check but the bench-dependent ones and DRC (21 passed, on the release
layout), and the bench, coverage, gate-level and mutant checks (all passed). ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of d661861 then rebuilt the layout to the same DEF (md5
``4978c342f372529d9b4f5fe9aaac05ab``) and gave SIGNOFF PASS in 60.5 minutes
(``signoff/release1_4_record.txt``):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1678 s
   PASS  mutants      2 of 2 items passed, 3153 s
   PASS  drc          3 of 3 items passed, 2970 s
   SIGNOFF PASS arlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   reset_window: PASS
   handoff: sign-off verdict PASS

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - setup at SS, ``func``
     - +19.6 ps
     - +15.3 ps
   * - hold at FF
     - +6.4 ps
     - +5.1 ps
   * - power, workload
     - 87.5 mW
     - 87.4 mW
   * - static IR drop
     - 1.29% on VDD
     - 1.20% on VDD, 0.73% on VSS
   * - cells synthesized, placed
     - 54,113, 65,926
     - 54,764, 64,712
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines and branches covered
     - 99.9%, 99.7%
     - 99.9%, 99.7%

Sign-off's DRC checks 68 of the die's 336 windows, a sample that its seed draws. Seeds 2 to 13
(``signoff run --only drc --seed N``, 851 to 1,086 s each at three threads) all passed, and with the whole
run's draw they checked 233 windows (69%), against the 269 that forty seeds reached on 1.3. The map is in
``drc_windows_1_4.txt``. Most of the unchecked windows lie in the rows of the path banks, whose bodies sign-off
takes as their LEF pins only.

Not run on 1.4: the release bars, the full-rate IR cases, and the mutant draws with seeds 2 and 3.

