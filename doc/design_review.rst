Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and who were given
only the block implementation specification and the plan. They worked concrete cases through it step by step,
recomputed its budgets, and reported only faults that they could show with a failing case. The plan was then
changed as listed below. The revised plan was reviewed again under the same rules, and the second table holds
those cases.

A finding is critical when its case gives a wrong result at the ports or hangs the block, and major when it
misses a required budget. The tests are testbench runs, selected by ``+test=NAME``, the Murphi pipeline model,
or checks of the sign-off command.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - R1
     - Every entry of group 300 is invalid. A descriptor of message 9 took sequence ``s`` at issue, found no
       path and left without a number. Nothing acknowledges ``s``, so 31 packets later the window is full and
       the block hangs.
     - critical
     - The sequence request is sent at E3, once the forwarded valid bits are known, and only if a candidate is
       valid. Assembly moved to E7, for a latency of seven cycles.
     - ``window`` (an invalid group, then 40 descriptors of one message), pipeline model
   * - R2
     - Message 7 has sequences 0 to 31 in flight. Its acknowledgment is accepted just before ``rst_link_n``
       falls, and the link reset cleared the FIFO. The next descriptor of message 7 waits for an acknowledgment
       that never comes.
     - critical
     - A link reset alone holds the link readies low and clears nothing already accepted. The FIFOs are
       cleared only by the core reset.
     - ``link_reset``
   * - R3
     - Lane 0's skid is full, or an accepted cycle holds one route only. Pair (A, B) of message 5 splits, lane
       1 issues B first, and B takes 20 while A takes 21.
     - critical
     - One in-order intake queue hands its two oldest entries to the lanes, the older to lane 0, and both
       lanes issue together.
     - ``backpressure``
   * - R4
     - An update is taken at ``t`` and a lookup of row 0xFF issues at ``t``. The lane stalled at ``t+1``, so at
       ``t+2`` its read registers loaded the row that the writer had addressed.
     - critical
     - No register after issue stalls. Read registers always load in the cycle after the read, and the pair
       queue absorbs later waits.
     - ``sweep`` (notifications and sweep steps against lookups and entry reads of other rows), ``random``
   * - R5
     - Two notifications arrive in consecutive link cycles. The writer takes the second about eight core
       cycles after its handshake, and lookups in between read the old cost. With eight queued the gap is about
       35 cycles.
     - major
     - A notification is accepted at the handshake. Every pending notification, in the FIFO or in the writer,
       is compared before E3 and forwarded newest first into all twelve candidate slots.
     - ``visibility``, with an assertion of the rule in every core cycle around each acceptance
   * - R6
     - Consecutive packets of one message go on different paths, so an acknowledgment that names one path
       covers about two packets. The stream then needs 0.95 G acknowledgments a second against its 0.9 G,
       windows fill and the rate falls to 1.71 decisions per cycle.
     - major
     - The 64-bit acknowledgment holds a window run and an independent path credit, each with its own valid
       bit.
     - ``workload`` (coalesced runs, per-path credits), ``inflight``
   * - R7
     - Sequences 10 to 13 of message 4 are in flight on path 2 with 4 KB. A duplicate acknowledgment of 10 and
       11 returned 2 KB again, so the counter read zero with 2 KB in flight. A duplicate inside the window was
       not logged.
     - major
     - With credits apart from runs, a duplicate run returns no bytes. Run bits outside the window or already
       clear change nothing and are counted. Credits saturate at zero and count an underflow.
     - ``window`` (duplicate, late and beyond-next runs, an oversized credit), ``inflight``
   * - R8
     - Packets of message 40 fill both slots every cycle. Both requests hit one bank, which does one
       read-modify-write a cycle, and the block settles at 1.0 decisions per cycle.
     - major
     - A same-message pair takes one read-modify-write (``s`` and ``s+1``), and the bank index folds
       ``message[5:3]`` into ``message[2:0]`` for strided message numbers.
     - ``workload`` (single-message and stride-of-eight patterns, each at 1.8 or more)
   * - R9
     - Only the Gray pointers and reset synchronizers were bounded. Paths from the link-domain FIFO storage
       into 128 core flops were timed as synchronous, with edges as close as 1 ps.
     - major
     - The storage-to-read paths get ``set_max_delay -ignore_clock_latency`` of one core period with
       ``set_false_path -hold``, and are qualified by the synchronized write pointer.
     - sign-off crossings, constrained and exceptions checks, early run in CI
   * - R10
     - At full rate the macros draw 82 mW, near 3.7 W/mm2 over the block and 9 W/mm2 over the sequence
       columns. Scaled from a measured ASAP7 case, the planned feed with one point a bump gives about 6%
       against 3%.
     - major (estimate)
     - Each sequence bank port has its own clock gate, the sequence columns stand about 20 um apart, each bump
       is modelled over its pad footprint, and the bump pitch that 3% needs is derived in
       *Trelleborg-ARLB design specification*, section Power grid and static IR drop.
     - sign-off power and IR checks on the workload activity

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - 1
     - A config write sets ``valid = 0`` on an entry and a notification for that entry follows while both are
       pending. Forwarding only the newest match took the notification, which carries no valid bit, and the
       lookup used the stale valid bit of its read.
     - critical
     - Forwarding by field. Each field comes from the newest pending write that sets it.
     - ``visibility`` (a write of ``valid = 0``, then a notification of the same entry)
   * - 2
     - In-band config writes of path entries were not ordered with the routes around them. A route accepted
       after a write that disables its path could still choose that path.
     - critical
     - A config write waits until older lookups have passed the forwarding stage, and is handed to the table
       writer, and so is pending, before any younger descriptor issues. Config descriptors are processed
       alone.
     - ``regmap`` (two writes in one transfer, then a route; a route before a write in one transfer),
       ``backpressure``
   * - 3
     - Sequence word forwarding covered only the next cycle, while the write lands later. A read-modify-write
       of the same message two cycles after another read the old word and gave a number twice.
     - critical
     - Forwarding from every earlier read-modify-write whose write the macro read cannot return yet, including
       a write at the same edge.
     - pipeline model, ``workload`` (single-message stream with notifications)
   * - 4
     - Ordinary bank conflicts of random messages delayed results, each delay stopped issue, and random traffic
       fell below 1.8 decisions per cycle.
     - major
     - A pair queue of ``PAIR_SLOTS`` = 16 with sequence results written by slot. Issue stops only when its
       credits run out.
     - ``workload`` (random pattern)
   * - 5
     - Acknowledgments took the bank cycles that a single-message stream needs for its pairs.
     - major
     - One read-modify-write applies an acknowledgment and then serves the waiting request or pair of the same
       message.
     - pipeline model, ``workload`` (single-message pattern)
   * - 6
     - The link ports still accepted transfers after the core had entered reset, and the core reset then
       cleared what they had accepted.
     - critical
     - The link readies and ``desc_ready`` come from flops that the reset synchronizers' asynchronous
       assertion clears at once, so they fall before any core logic is reset.
     - ``core_reset``

Path mask change (release 1.1)
------------------------------

The plan of the path mask change (*Trelleborg-ARLB design specification*, section Path mask (release 1.1))
was reviewed before its RTL patch was written, by a reviewer who had no part in it and was given only the
block implementation specification and the plan. The reviewer worked the cases by hand and ran nothing.
Rows P1 to P7 are its findings. Rows P8 to P12 are the hazards that the ECO method itself carries, each
with the run that shows it handled. Every test and check named below passed at release 1.1, commit 1362aab,
in the ``make signoff`` runs from clean clones of that commit (``runs/signoff/release1_1_record.txt``). The
ECO's make targets and scripts named in the rows stand at that commit (tag ``v1.1``). They left main when the
path mask was folded into the sources for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - P1
     - The write enable was described as built from "the register that records an issue". Taken from its
       output, a route in slot 0 and a ``PATH_MASK`` write in slot 1 of one transfer would see the new mask
       one cycle early, and a write into an idle block would never land.
     - critical
     - The enable is the issue decision itself, the D input of ``recent_issue[0]``, with a head entry of kind
       1 at ``0x0000C`` over all 20 address bits. The plan now says so.
     - ``regmap`` (mask writes in mid-traffic, routes in the same transfer before and after a write),
       equivalence of the ECO netlist with the patched RTL
   * - P2
     - ORing the mask into the stored read data is right only if 1.0 stores zero for a read of
       ``0x0000C``. Were the data ``BIAS[0]`` or the descriptor's bits ``[63:32]``, the read would return
       ``0x1005`` or ``0xFFFFFFC5`` for a mask of 5.
     - critical
     - The 1.0 read mux gives zero for an address that is no register, and the pair queue stores the read
       data for every config read. The cut net is accepted only where evaluating the 1.0 netlist gives zero
       for a read of ``0x0000C`` over random register states, the descriptor's bits included.
     - ``regmap`` (reads of ``0x0000C`` with random bits ``[63:32]``), equivalence
   * - P3
     - The plan said both that the 1.0 default arm would write ``BIAS[0]`` for ``0x0000C`` and that
       ``BIAS`` never sees the address.
     - minor
     - The first applies to the patched RTL, where the address becomes writable, and the second to the 1.0
       netlist, whose ``BIAS`` write is gated by the writable decode. The plan now separates them.
     - ``regmap`` (``BIAS[0]`` to ``BIAS[3]`` after a mask write of ``0xFFFFFFFF``; writes of ``0x0000D`` to
       ``0x0000F`` give status 5 and change nothing)
   * - P4
     - "The one net common to all sixteen slots" is not unique: a path-entry read stores its data into the
       same slot bits at I+5. Cutting that net would add mask bits to entry reads.
     - minor
     - The net is chosen by function (it follows the head entry's bit for a route descriptor and is zero for a
       read of ``0x0000C``), which the entry-read data does not.
     - ``regmap`` (entry reads of a masked path while the mask is set), equivalence
   * - P5
     - The interface said a masked path is "never chosen", though a route accepted before the write may
       leave later with it, and that an entry read returns what a route would see, which excludes masked
       paths.
     - minor
     - Both rules are worded for 1.1: "for a route descriptor accepted after the write", and "before
       ``PATH_MASK`` is applied".
     - ``regmap`` (ordering around writes, entry reads of masked paths)
   * - P6
     - The step list left out the clock and scan connections of the new flops, and refilling could count
       fill cells as added cells.
     - minor
     - The plan names the clock leaf, the chain cut and the re-measurement. Fill is not counted by the frozen
       check.
     - ``make path-mask-checks`` (clock at SS and FF, scan shift through all 17 chains), the frozen check's
       figures
   * - P7
     - The config ordering text put the waiting write "until no lookup is between E1 and E4", and the lane
       table placed the argmin at E5, both unlike the microarchitecture.
     - minor
     - Reworded to "every older lookup has passed E3", and the lane table follows the microarchitecture.
     - none needed (wording)
   * - P8
     - All six new flops put into one chain would leave it six flops longer than the others, and shift time
       follows the longest chain.
     - major
     - One flop joins each of the six shortest core chains (799 flops each in 1.0), so all core chains hold
       799 or 800.
     - ``scripts/scan_shift`` on the ECO netlist (balance within one flop), seen to fail on a netlist with
       three more flops in one chain (``scan_unbalanced`` in ``tests/check_faults.sh``)
   * - P9
     - An additive-only ECO, which adds the register and the lane gates but keeps the 1.0 decode, leaves
       ``0x0000C`` at status 5, and one that widens the 1.0 writable decode writes ``BIAS[0]`` as well.
     - critical
     - The status is overridden at lane 0's stage 1, and the read data ORed, while the 1.0 ``BIAS`` decode
       stays as it is.
     - ``regmap`` on the RTL, and on the ECO netlist in sign-off's gate-level runs; equivalence
   * - P10
     - The make target ``eco`` taken twice would apply the change to a database that already holds it, since
       ``eco`` names the 1.0 repair stage.
     - major
     - The ECO has its own target, ``path_mask``. It copies the frozen tree afresh each time, and reads the
       released ``6_final.odb``, never its own output.
     - ``make path_mask`` twice, and again with its stamps removed: the same DEF each time
       (``runs/path_mask_eco.rst``)
   * - P11
     - A frozen start given as the router's own database cannot be read by the open tools that sign-off
       runs.
     - major
     - ``start`` is the released final DEF, rebuilt by make and checked against the released hash
       (``make check-released``).
     - the frozen check of the ECO's sign-off run; the same run with the database as start failed
       (``runs/path_mask_eco.rst``)
   * - P12
     - A thirteenth bench run for the mask tests fails the design check, which allows twelve.
     - major
     - The mask tests join existing runs; the patched bench keeps the twelve.
     - the design check of the ECO's sign-off run (``bench/runs``: 12 runs); a copy with a thirteenth run
       failed it (``runs/path_mask_eco.rst``)

Speed grade (release 1.2)
-------------------------

The plan of release 1.2 (*Trelleborg-ARLB design specification*, section Release 1.2) was reviewed before
design work by a reviewer who had no part in it and was given the block implementation specification and the
whole plan. The reviewer looked for faults against the budgets, at limits and at mode changes. The slack
arithmetic at 0.909 ns and the one-period crossing bound were recomputed and held. Each of the five findings
below was taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The plan kept a missed target listed for as long as 1.1 stayed the product, so 1.2 would never be
       handed off, although hand-off and the release go on from the best routed database.
     - major
     - Each miss stays in ``tb/pending`` with its best figure and cause. Release 1.2 goes out from the best
       routed database, the README says that it is not signed off at 1.10 GHz, and 1.1 stays the signed-off
       1.05 GHz grade.
     - the README's release table and status at the 1.2 release commit, and ``tb/pending`` at that commit.
       1.2 met every target, so no miss is listed and the row ``*`` covers nothing.
   * - G2
     - Folding the path mask edits the 1.0 ``rtl/``, ``constraints/`` and ``flow/``, which the lock held, and
       the folded bench differs from one locked before the fold. The lock check fails on the first landing.
     - major
     - The lock drops the 1.0 sources and flow and holds the folded 1.1 bench and the 1.2 limits. Releases 1.0
       and 1.1 are rebuilt from their own commits with their own copy of the limits.
     - ``signoff run --only lock`` on the first 1.2 commit, 21cf3d5: passed, 3 of 3 items
   * - G3
     - A rebuilt tree at 360 ps mean insertion against 1.1's 236 ps meets the 380 ps limit, but the port
       registers clock about 124 ps late against the neighbours. The port budgets count from the block's own
       mean, so they do not show it.
     - major
     - The mean clock arrival at the port registers stays within 10 ps of 1.1's at SS and FF, and the port
       registers take no useful skew.
     - the clock script's comparison of the port register mean and the budget reference with 1.1 at SS and FF
       (``make check-clock``) on the 1.2 layout, and its planted fault ``clock_port_arrival`` in
       ``tests/check_faults.sh``, a 1.1 reference 20 ps early that must fail. On the 1.2 layout the port
       registers are +5.6 ps (``clk_core``, SS) and +4.8 ps (``clk_link``, FF) from 1.1 at most, and sign-off's
       reference +3.0 and +4.9 ps (``make signoff`` at 596ee84, ``runs/release1_2_closure.rst``)
   * - G4
     - Delaying the cost registers by 13 ps for setup takes the 9.1 ps hold margin at FF, above all on shift
       paths whose scan input comes from a chain predecessor at the common latency, and moves the setup
       failure to the next stage.
     - major
     - Useful skew on a register is bounded by its hold slack at FF in ``func`` and ``shift``, and the stage
       downstream of a delayed register is timed in the same step.
     - sign-off hold at FF in ``func`` and ``shift`` on the 1.2 layout: +6.8 ps in both (``make signoff`` at
       596ee84). No useful skew was applied in 1.2, because the routed layout met setup without it, so the
       bound was not exercised.
   * - G5
     - The bump sites were sized with 3 mW per SRAM, the full read rate at 1.05 GHz. At 1.10 GHz the floor is
       3.14 mW.
     - minor
     - Power and IR are run at 1.10 GHz with a 3.14 mW floor on the same bump sites, and the full-rate IR
       cases scale a sequence bank's power to the core period.
     - sign-off ir at the 3.14 mW floor on the 1.2 layout: 1.34% on VDD; the full-rate IR cases (``make
       ir-cases``): 1.80% at 32 um, and 3.28% at 50 um, which fails as in 1.1 (``runs/ir_cases.rst``)

Spare cells and a metal revision (releases 1.3 and 1.3.1)
---------------------------------------------------------

The plan of releases 1.3 and 1.3.1 (*Trelleborg-ARLB design specification*, section Release 1.3) was
reviewed before design work by a reviewer who had no part in it and was given the requirements and the whole
plan. The reviewer worked cases through the plan's last section against the released documents, RTL and
flow. The decode of ``0x0000F``, the reset-value gates, a tied-low spare clock and the budgets (area, Vt,
IR, layers, bench runs, CI time) held. Each of the five findings below was taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - After a core reset the tie between the two lanes is {0, 1}. Lane 0 from pointer 0 and lane 1 from a
       reset offset of 3 both take path 0, both pointers become 1, and the lanes match from then on. The
       planned 1.3.1 change, a reset offset of lane 1's pointer, does not split a tied pair.
     - major
     - The offset is dropped. A real cure changes the one-cycle pointer loop across both lanes, which is no
       metal fix, so the specification lists the tie as an open weakness for a later base. The 1.3.1 change
       becomes the ``SWEEP_INTERVAL`` reset value (268) and the metal revision.
     - the patched bench's ``regmap`` and ``sweep`` cases (reset value 268, steps 268 cycles apart, REVISION
       ``0x00001301``), which fail on the 1.3 RTL; the specification's open items under Release 1.3
   * - H2
     - The 1.1 routing method (incremental global route, the touched nets' wires destroyed, detailed route)
       rerouted 162 nets for 143 touched and also moves neighbours and clock trunks, so a redrawn M5 to M7
       shape fails the frozen layers.
     - major
     - The ECO routes in a scratch session where every other net is held as special wiring with its shapes,
       routes only the new connections on M2 to M4, and splices them into the released DEF. M1 is held too.
     - the ECO's own comparison of the DEFs, ``scripts/mask_compare`` on M1, M5 to M9, V4 to V8 and the base
       layers, and sign-off's frozen check of the 1.3.1 layout
   * - H3
     - A 30 um grid cannot serve this floorplan. A 7 by 6 grid puts 23 of its 42 sites on macros or halos,
       and moving them to the nearest rows still leaves the south-east output strip 30.5 um away.
     - minor
     - Clusters placed by region (intake strip, band between the rows, pair channels, sequence channel,
       link strip, output strip) with the distance measured to the placed cells, 36 clusters and 720 cells
       (floorplan notes, section Spare cells).
     - the spare items of ``flow/check_floorplan.py`` on the placed and the final 1.3 layout (farthest cell
       27.10 um from a cluster), and its planted missing cluster in ``tests/check_faults.sh``
   * - H4
     - On 1.1 forty DRC seeds reached 291 of the 336 windows, the last ten adding 13. Checking every window
       would take about 170 more seeds a layout.
     - minor
     - The forty-seed set on each layout, with the record giving where the undrawn windows lie, and a check
       that the windows holding the ECO's changed wires were drawn.
     - ``make drc-windows`` on 1.3 and ``make sweep-interval-drc`` on 1.3.1 (``scripts/drc_windows`` with
       ``--map``, ``--require`` and ``--prior``): seeds 1 to 40 on each layout, all clean, 269 of 336
       windows with the whole runs' draws, the 67 others over the path bank bodies; every changed wire of
       1.3.1 in a checked window. Seeds 1 to 10 count through their recorded map
       (``runs/drc_windows.rst``)
   * - H5
     - The scan swap runs before placement and the spares come after it, so a spare flop of the kind
       synthesis maps to has no scan input. A later ECO that adds a register would break full scan.
     - minor
     - The spare flop is an RVT ``SDFHx1`` with D, SI, SE and the clock tied low, and the check exempts
       spares from its rule that every scan flop is on a chain.
     - the spare items of the floorplan and scan check, and ``make check-scan`` (every chain shifts) on the
       1.3 and 1.3.1 layouts
