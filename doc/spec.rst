Trelleborg-ARLB design specification
====================================

ARLB is the adaptive-routing path selector of one injection port of an HPC fabric NIC. For each packet
descriptor from the transmit engine it picks one of six fabric paths by congestion cost, gives the packet the
next sequence number of its message, and passes the descriptor on to the packet builder. The destination NIC
restores packet order from these numbers. Payload never enters the block. The NIC carries two copies, one per
fabric link.

The block is one flat level, ``arlb``, in ASAP7 with RVT and LVT cells only. It has two decision lanes
(``LANES = 2``, accepted range 1 to 2), twelve ``fakeram_256x64`` path banks, eight ``fakeregfile_128x64``
sequence banks and about 75,000 placed cells (estimate). We keep it flat because that size fits one sign-off
level, and because the lanes, the sequence unit and the table writer exchange wide buses each cycle.

The first full-size synthesis gave 52,918 cells, and the frozen RTL gives 53,565 (13,490 registers). Taps,
the scan swap, the clock tree and repair bring the routed block to 62,392 standard cells. ``LANES = 2``, the
top of the accepted range, comes nearest the estimate of 75,000 placed cells, so it is kept. The block stays
below the estimate because the path tables and sequence state sit in the twenty SRAMs and the lanes share
one sequence unit. Nothing was padded or cut to approach the estimate.

Port-level behaviour is specified in *Interface*, and the unit boundaries in *Microarchitecture*. This page
gives the design behind them and its budgets.

Data flow
---------

Accepted descriptors enter one in-order intake queue of eight entries, slot 0 ahead of slot 1. Each cycle the
intake hands its two oldest descriptors to the lanes as a pair, the older to lane 0. A config descriptor always
goes alone on lane 0. Both lanes issue together and share one stall, so requests reach the sequence unit in
acceptance order.

Each lane reads its copy of the six path banks, merges the pending table writes into its six candidates, forms
the cost of each and picks the cheapest valid path. If any candidate is valid, the lane asks the sequence unit,
which both lanes use, for a number. The pair queue joins each choice with its number and hands the decorated
descriptors to the output skids.

The link side delivers congestion notifications and acknowledgments. The table writer applies notifications to
both copies of the tables. The sequence unit applies acknowledgment runs to the windows, and the in-flight
counters take the path credits.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Unit
     - Module
     - Contents
   * - Intake
     - ``arlb_intake``
     - kind decode, eight-entry in-order queue written and read two a cycle, pair forming, config ordering,
       registered ``desc_ready``
   * - Lane (x2)
     - ``arlb_lane``, ``arlb_forward``
     - issue, read registers, entry select, forwarding, any-valid, sequence request, cost, argmin and the
       rotating pointer
   * - Path banks (x12)
     - ``arlb_path_ram``
     - wrapper of ``fakeram_256x64``, one bank per lane and path, instance ``g_lane[<lane>].g_bank[<path>].u_bank``
   * - Pair queue
     - ``arlb_pair_queue``
     - ``PAIR_SLOTS`` pairs from issue to assembly, sequence results written by slot, two-entry output skid per
       lane
   * - Table writer
     - ``arlb_table_writer``
     - the only writer of the path banks (init sweep, config writes, notifications, aging sweep) and the
       pending set
   * - Sequence unit
     - ``arlb_seq``
     - eight bank queues and read-modify-write pipelines, window wait, acknowledgments
   * - Sequence banks (x8)
     - ``arlb_seq_ram``
     - wrapper of ``fakeregfile_128x64`` with a clock gate on each port
   * - In-flight counters
     - ``arlb_inflight``
     - six 24-bit byte counters, one per path, saturating at both ends
   * - Configuration
     - ``arlb_config``
     - registers, statistics counters, read-back, address decode
   * - Link receive
     - ``arlb_link_rx``, ``arlb_cdc_fifo``
     - two crossing FIFOs of eight 64-bit words and the link readies
   * - Wrappers
     - ``arlb_clock_gate``, ``arlb_sync``, ``arlb_reset_sync``
     - ICG cell, two-flop synchronizer, reset synchronizer

The cost formula, the tie rule and the in-flight accounting are given in *Interface*, section Path choice.
Note that the cost stage reads the registered in-flight counters, so the two or three decisions still ahead of
it in the lanes are not counted yet. The interface leaves that outcome free.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 34 22

   * - Macro
     - Count
     - Ports
     - Word
     - Address
   * - ``fakeram_256x64``
     - 12
     - one, no write mask
     - four path entries, entry ``k`` in bits ``[16k+15:16k]``
     - row ``group[9:2]``, entry ``group[1:0]``
   * - ``fakeregfile_128x64``
     - 8
     - one read, one write
     - one window: ``next_seq`` ``[15:0]``, ``oldest_seq`` ``[31:16]``, ``outstanding`` ``[63:32]``
     - bank ``message[2:0] ^ message[5:3]``, row ``message[9:3]``

The fields of a path entry and of a window are defined in *Interface*. Bank ``g_lane[l].g_bank[p].u_bank`` holds path
``p`` of all groups for lane ``l``, and the two lanes hold equal copies.

The banks have no write mask, so each change of an entry is a read-modify-write of its 64-bit word. Contents
at power-up are unknown. After each core reset an init sweep writes all words while ``desc_ready`` stays low.
It takes 256 cycles for the path banks, all twelve in parallel, and 128 for the sequence banks.

The testbench uses our models of both macros, written from their LEF pins. They return X for a word that is
read in the cycle it is written, so that no test can pass on a race.

Lane pipeline
-------------

Edges are counted from the accepting edge E0. Issue (``I`` in *Microarchitecture*) is E1, one edge after
acceptance at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - E0
     - intake queue
     - ``desc_valid`` and ``desc_ready`` high
   * - E1 (``I``)
     - lane stage 1, bank address ``group[9:2]`` in six macros
     - issue decision
   * - E2
     - read registers, 64 bits a bank, in the channel beside each macro
     - macro read
   * - E3
     - candidate registers, 16 bits a path, and sequence request registers
     - entry select by ``group[1:0]``, forwarding from the pending set, any-valid
   * - E4
     - cost registers, sequence bank address
     - weight multiply, in-flight shift, bias, saturation
   * - E5
     - pairwise compare registers, sequence word
     - the fifteen compares of the six costs
   * - E6
     - pair queue entry (status and path), sequence result
     - winner by rotating priority; window check, number assigned, word written back
   * - E7
     - output skid head, driving ``dec_*``
     - assembly

The decorated descriptor is presented seven cycles after acceptance. The eighth cycle allowed by the block
implementation specification is left for a bank conflict or a late sequence result.

No register after issue stalls. An issued lookup always completes its read and its read registers load at the
next edge, because the macro output is lost once the table writer drives its next address. Issue waits, for
both lanes together, while any of these holds:

- the pair queue has no free credit,
- the table writer claims the bank port at that edge,
- the intake has no pair ready, or a config write at its head is waiting for older lookups.

The macro read takes about 240 ps with the derate for a typical-only view (estimate, typical-only SRAM model).
The read registers stand beside the macros and the candidate registers at the lane's cost logic, so stage E3
carries each path's 16-bit entry across the lane and also holds the forwarding compare. The argmin is split
over E5 and E6: the compares are registered, and only the pointer's last gates come after them.

The table below gives the worst slack of each layout stage at SS with 5% OCV, in the ``func`` mode, from the
flow's own reports of the frozen 1.0 RTL at 0.952 ns (placement with ideal clocks, later stages with the tree
and, after routing, extracted parasitics). Hold is repaired at SS and FF. The figures at 0.909 ns are given
under Release 1.2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Placement
     - -36.8
     - +7.8
   * - Clock tree
     - +9.1
     - +9.9 (FF)
   * - Routing and final
     - +23.5
     - +7.2 (FF)

Sign-off's own extraction gives +30.7 ps of setup and +9.1 ps of hold over both modes and all three
corners (run record in ``runs/``). These figures are from the placement density of 0.62 that cleared the
global route overflow (``runs/route_overflow.rst``). At 0.68 the stages read -20.4, +21.2 and +20.7 ps.

The pair queue holds ``PAIR_SLOTS`` = 16 pairs, and its credits count each pair from issue to the output skids.
An uncontended pair stays six cycles (E1 to E7), so ten slots are left to ride out late sequence results before
issue stops. Results are written in by slot, so a late result holds back only the assembly of its pair and
those behind it, while issue and the sequence requests go on.

.. include:: units/lane.rst

Table writer and visibility
---------------------------

One engine performs all writes of the path banks, so two read-modify-writes never overlap and no update is
lost. It serves the init sweep, config writes of path entries, congestion notifications and aging sweep steps,
one at a time. A read-modify-write taken at edge ``t`` reads the row of lane 0's copy at ``t+1`` and writes
both lanes' copies at ``t+3``. Lookup issue is blocked at those two edges only.

A notification is accepted at the ``lnk_cong`` handshake. It is pending from then until its write has landed
and each lookup that read its bank before the write has passed E3. The pending set holds the notification
FIFO's synchronized entries and the entry in the engine, at most nine (``PEND_SLOTS``). A config write of a path
entry is pending from the edge after the intake hands it over.

In the cycle before E3 each lane compares its group with all pending entries. Each field of each of its six
candidates comes from the newest pending write to that group and path that sets the field, and otherwise from
the lookup's read. A config write sets all fields, and a notification sets only cost and age. Forwarding by
field is needed because a notification must not hide the valid or minimal bit of an older config write.

*Interface*, section Notification and lookup, states the rule at the ports. With ``a`` the link edge that
accepts a notification and ``c0`` the first core edge after ``a``, a lookup of that entry accepted at
``c0 + 1`` or later will see it. That meets the required two-cycle rule with one cycle to spare. The core edge
at which a notification enters the pending set, counted from ``c0`` through the FIFO's pointer synchronizer,
is ``c0 + 2`` when the first synchronizer flop resolves at ``c0`` and ``c0 + 3`` when it resolves one edge
late. A lookup accepted at ``c0 + 1`` is issued at ``c0 + 2`` and forwards in the cycle after its issue edge,
so it sees the entry in both cases, with no margin left in the late one. The table writer notes give the steps.

A config write of a path entry accepted at ``c0 + 1`` or later must come after the notification, although the
engine takes config writes ahead of the FIFO. The writer stamps each FIFO entry, as it enters the synchronized
count, with the number of config writes accepted two edges earlier, and a config write of the same group and
path whose own number is not below the stamp supersedes the entry: it leaves the pending set and is popped
without a write (table writer notes, section Config writes against older notifications).

While ``CTRL[0]`` is set, the engine ages one row of four groups, in all six banks of both lanes, every
``SWEEP_INTERVAL`` cycles (reset value 268, and 256 up to release 1.3). Each step is one read-modify-write and blocks issue for two cycles
like a notification. Sweep steps need not be forwarded, because the interface leaves free when a lookup sees a
sweep step.

Config ordering
~~~~~~~~~~~~~~~

A config write waits at the head of the intake for two edges without issue, so that every older lookup of
either lane has passed E3, the forwarding stage, before the write issues. A write of a path entry is then handed to the table
writer at the edge at which it issues into lane 0, so it is pending before any younger descriptor issues. A
register write takes effect at its issue edge. Config descriptors are always processed alone on lane 0.

.. include:: units/writer.rst

Sequence unit
-------------

Each lane request and each acknowledgment run goes to the queue of its bank. Folding ``message[5:3]`` into
``message[2:0]`` spreads message numbers with a stride of eight over all banks. Each bank performs one
read-modify-write per cycle.

- A request taken at E4 reads its word at that edge if its bank queue is empty. The word is registered at E5,
  and the result (window check, numbers assigned, word written back) is registered at E6.
- The two requests of a same-message pair share one read-modify-write, which assigns ``s`` and ``s+1``. If the
  window has room for one number only, lane 0 takes it and lane 1 waits.
- Two requests of one pair in the same bank for different messages go in consecutive cycles.
- An acknowledgment is served ahead of lane requests, so it cannot wait behind a blocked request. One
  read-modify-write applies an acknowledgment and then serves the waiting request or pair of the same message.
- A read-modify-write takes its word from forwarding instead of the macro when an earlier one on the same row
  has a write that the macro read cannot return yet, including a write at the same edge.

Requests enter the bank queues in acceptance order, lane 0 first, so the numbers of a message follow the
acceptance order of its descriptors. Each bank queue holds all requests that can be outstanding, which the pair
queue's credits bound at ``2 * PAIR_SLOTS``, so requests are taken without back-pressure. A request whose
window is full stays at the head of its queue until an acknowledgment frees space, and the pair queue holds its
pair and the pairs behind it. Each wait is on an older request or on the acknowledgment of a packet that has
already left, so the unit cannot deadlock.

An acknowledgment carries a window run and a path credit, each with a valid bit, so that a coalesced
acknowledgment can return bytes to several paths. Runs go to the sequence unit, credits to the in-flight
counters. The rules for numbers outside the window and for oversized credits are given in *Interface*.

Two Murphi models check the sequence protocol, written before its RTL. One covers the window protocol at
message level, where a message that a state does not expect is an error. The other follows the bank pipeline
cycle by cycle with its queues, its forwarding and the combined read-modify-writes. Both run at two messages
and two banks, and check that no number is given twice, that no cleared bit returns, that numbers follow request
order, and that a waiting request is served once acknowledgments come. They run with ``make model``, outside CI.

.. include:: units/seq.rst

Throughput and latency
----------------------

In the workload only the table writer takes issue cycles from the lanes, two for each read-modify-write.

.. list-table::
   :header-rows: 1
   :widths: 36 28 18 18

   * - Loss
     - Rate
     - Issue cycles
     - Share
   * - Congestion notification
     - one every 32 cycles
     - 2
     - 6.25%
   * - Aging sweep step
     - one every 256 cycles
     - 2
     - 0.78%
   * - Total
     -
     -
     - 7.03%

That leaves 0.93 decisions per cycle per lane and 1.86 for both, against the required 1.8. Every config write
also holds issue for the two cycles before it issues (section Config ordering), and a write of a path entry
costs two more. The workload sends none.

Bank conflicts cost no issue cycles while the pair queue has credits. A single-message stream keeps one bank
busy on 93% of the cycles, and its acknowledgments ride on the same read-modify-writes or take the cycles
without issue. Stride-of-eight messages spread over all banks.

The uncontended latency is seven cycles (E0 to E7) against the required eight.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Budget
     - Goal
     - Run
   * - ``decisions_per_cycle``
     - 1.86
     - at least 1.8
     - ``workload``, lowest of three patterns
   * - ``latency_cycles``
     - 7
     - at most 8
     - ``latency``

The workload run offers two route descriptors every cycle, sends one notification every 32 core cycles,
returns coalesced runs and per-path credits so that windows stay open, and holds ``dec_ready`` high. It covers
random messages, a single-message stream and a stride of eight, and reports the lowest of the three.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 18 32

   * - Clock
     - Functional
     - Shift
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk_core``
     - 0.909 ns (1.10 GHz at SS, 0.63 V, 100 C); 0.952 ns (1.05 GHz) in releases 1.0 and 1.1
     - 10 ns
     - 30 ps, 8 ps
     - everything but the FIFO write sides
   * - ``clk_link``
     - 1.111 ns (900 MHz), asynchronous
     - 10 ns
     - 35 ps, 8 ps
     - FIFO write sides and link readies

The modes are ``func`` and ``shift``, and the SDC names each clock after its port in both. The crossings are
the Gray pointers of the two FIFOs, their storage words as read by the core, and the reset synchronizers. Each
crossing has ``set_max_delay -ignore_clock_latency`` of one core period (0.909 ns, and 0.952 ns in 1.0 and
1.1) and ``set_false_path -hold``. The reset pins keep the same bound, which also holds ``rst_link_n``'s path
through the push gate (below). The storage words are read only once the synchronized write pointer
covers them.

Both resets are asynchronous active-low inputs. Each goes through ``arlb_reset_sync``, which asserts at once and
releases after two edges, into a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
The ready outputs come from flops that the synchronizers' asynchronous assertion clears at once, so they fall
before any logic behind them is reset. ``rst_link_n`` also clears the link ready flops straight from its pin
through one gate, and closes the FIFO pushes through another, and a push changes one bit of a Gray write
pointer and no other write-side flop. A link edge less than 450 ps after the pin falls therefore takes a word
whole or not at all, and a later one takes none (table writer notes, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - the core, and both sides of the FIFOs through a copy synchronized to ``clk_link``
     - 4 ``clk_core`` and 4 ``clk_link`` cycles
   * - ``rst_link_n``
     - link-side control only, holding the link readies low and keeping everything accepted
     - 4 ``clk_link`` cycles

The minimum lengths follow from the synchronizer depths. A domain is cleared at the first edge of its clock
after the reset reaches it, which takes up to one cycle. State that crosses to the other domain passes a
two-flop synchronizer, which takes two edges and a third when its first flop resolves late. The reset must
still hold the receiving side when the cleared state arrives, which gives one edge plus three, or four cycles.
The core reset clears state in both domains and so needs four cycles of each clock. The link reset clears only
the link-side readies and the link's view of the core's reset state, and needs four link cycles. Both clocks
must run during a reset.

Scan uses muxed scan flops in 16 balanced core chains and one link chain, each chain inside one clock domain.
``scan_en`` drives the test enable of all clock gates, so gated registers shift. The scan ports stand in the
RTL with ``scan_out`` tied low, and the chains are stitched in the layout.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 12 18

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget
   * - Descriptors in
     - ``desc_valid[1:0]``, ``desc_ready``, ``desc_data[255:0]``
     - west
     - ``clk_core``
     - 400 ps
   * - Decorated out
     - ``dec_valid[1:0]``, ``dec_ready[1:0]``, ``dec_data[319:0]``
     - east
     - ``clk_core``
     - 420 ps
   * - Congestion
     - ``lnk_cong_valid``, ``lnk_cong_ready``, ``lnk_cong_data[63:0]``
     - north
     - ``clk_link``
     - 560 ps
   * - Acknowledgments
     - ``lnk_ack_valid``, ``lnk_ack_ready``, ``lnk_ack_data[63:0]``
     - north
     - ``clk_link``
     - 560 ps
   * - Clock and reset
     - ``clk_core``, ``rst_core_n`` (west, middle), ``clk_link``, ``rst_link_n`` (north)
     -
     -
     - asynchronous resets
   * - Scan
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - both
     - 4 ns in shift

Each budget applies to inputs and outputs alike and counts from the mean clock arrival at the registers,
because the chip balances this block and its neighbours to one latency. Inputs are driven by
``BUFx2_ASAP7_75t_R``. Outputs drive 4 fF, and 10 fF across the north channel. Each input lands on a register
at its edge and each output leaves from one, with one buffer at the port. The time left inside the block is
the period less the budget and the setup uncertainty: 479 ps for descriptors and 459 ps for decorated outputs
at 0.909 ns (522 and 502 ps at 0.952 ns), and 516 ps for the link streams.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is tall, sized for 62% utilization at the start of placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 12 ``fakeram_256x64``, 16.72 x 42.0 um
     - 8,427 um2
   * - 8 ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 2,247 um2
   * - Standard cells, about 75,000 (estimate)
     - 7,500 um2
   * - Total
     - 18,174 um2
   * - Core at 62%
     - 29,313 um2
   * - Core at 1.3:1, rounded
     - 195 x 150 um (29,250 um2, 62.1%)

The real cell area comes from synthesis. At RTL freeze the netlist holds 9,274 um2 of cells after the scan
swap, which with the macros (10,674 um2) at 62% gives a core of 204.66 x 157.41 um (aspect 1.300) and a
die of 206.82 x 159.57 um, or 33,002 um2. This outline is held from RTL freeze on.

- Lane 0's six path banks lie along the south edge and lane 1's along the north edge, below a 12 um strip that
  holds the link FIFOs and the table writer. Each row is three facing pairs, one macro of each pair mirrored
  so that its pins face its partner's, with a 10 to 12 um channel for the read registers, write data drivers
  and hold buffers. A row is 6 x 16.72 + 3 x 11 = 133 um wide.
- Two rows and the strip take 2 x 42 + 12 = 96 um of the height. The remaining 54 um holds each lane's cost
  and argmin logic in the band between its row and the middle of the die, centred on the row, so that no read
  register is more than about 100 um of wire from it.
- The eight sequence banks stand as two columns of four east of the path rows, their pins facing across a
  channel of about 20 um that holds the sequence unit next to both lanes' assembly stage. The columns take
  2 x 8.36 + 20 = 36.7 um of width and 4 x 33.6 = 134.4 um of height. The channel also spreads the banks'
  power.
- The intake lies in a west strip and the output registers in an east strip, next to their pins. The two
  strips share the 195 - 133 - 37 = 25 um of width that is left.
- Macros are placed on the manufacturing grid flush with the core edge, so that no short row without taps is
  left beside them. Each channel has a soft blockage against unrelated logic.
- From release 1.2 a placement region holds the congestion FIFO in the link strip, next to its pins
  (*Floorplan implementation*, section Link strip).

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Edge
     - Ports
     - Pins
     - Length
     - Per pin
   * - West
     - ``desc_*``, ``clk_core``, ``rst_core_n``
     - 261
     - 150 um
     - 0.57 um
   * - East
     - ``dec_*``
     - 324
     - 150 um
     - 0.46 um
   * - North
     - ``lnk_*``, ``clk_link``, ``rst_link_n``
     - 134
     - 195 um
     - 1.46 um
   * - South
     - ``scan_*``
     - 35
     - 195 um
     - 5.6 um

The east edge is the densest, with about ten 48 nm M4 tracks a pin.

Clock tree
----------

- The core tree is built from LVT buffers with its wires estimated on M5 and M6. Insertion must be at most
  380 ps at SS and skew at most 60 ps, measured by our script at each flop and reported separately at the
  macros.
- The macro clock pins are detached before tree synthesis and hung on the register tree afterwards. Any early
  tap that they get for hold must stay inside the 60 ps window.
- From release 1.2 the mean arrival at the port registers must stay within 10 ps of 1.1's at SS and FF
  (section Release 1.2). The flow builds both trees to 1.1's depth and delays a tree that comes out early at
  its root (*Floorplan implementation*, section Clock tree).

Power grid and static IR drop
-----------------------------

The grid has M1 and M2 rails, M5 and M6 straps over the cells, M5 straps across each macro's M4 supply pins,
and an M8 and M9 mesh. M8 and M9 carry supplies only. The block is fed at the chip's bump sites on M9, and each
bump is modelled over its pad footprint in the sign-off configuration. The static drop on each rail must be at
most 3%.

By their Liberty at full rate and 1.05 GHz a ``fakeram_256x64`` draws about 2.95 mW and a
``fakeregfile_128x64`` about 5.8 mW (two clock pins). The energy of an access does not change with the clock,
so at 1.10 GHz full rate is 3.09 and 6.07 mW. Each SRAM counts at no less than the specification's 3 mW at
full read rate, which is 3.14 mW at 1.10 GHz, and the sign-off configuration adds the difference where the
workload gives less. Each sequence bank port has a clock gate, so a bank draws its full rate only when it
performs a read-modify-write every cycle.

We scale the drop from one measured ASAP7 case in the sign-off command's notes on closing a design (section
asap7). A mesh up to M9 at 1.6 W/mm2, fed by bumps 50 um apart on each rail and modelled over 16 um pads,
dropped 1.3%, and a block inside it added 0.2%. We scale the 1.3% with power density and with the square of
the bump pitch, and the 0.2% with power density alone. Solving for 3% gives the pitch in the table. The
standard cells and clock tree are taken at 25 mW at 1.05 GHz, and 26.2 mW at 1.10 GHz, until a workload power
run replaces that figure. The table is worked at 1.10 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Case
     - Power
     - Area
     - Density
     - Pitch for 3%
   * - Block, all SRAMs at full rate (bound)
     - 112 mW
     - 29,250 um2
     - 3.8 W/mm2
     - 45.0 um
   * - Sequence columns, all banks at full rate
     - 48.6 mW
     - 4,935 um2
     - 9.8 W/mm2
     - 23.5 um
   * - Sequence columns, highest reachable load
     - 32.8 mW
     - 4,935 um2
     - 6.65 W/mm2
     - 31.7 um

The column figures treat the density as if it covered the whole mesh, which errs high because the columns are
about one bump pitch wide. The eight sequence banks cannot all run at full rate. The lanes make at most two
requests a cycle and the link delivers at most one acknowledgment a link cycle (0.82 a core cycle), so at most
two banks run at full rate and a third at 82%, while the other five count at 3.14 mW. The third bank's power
is set by the link rate and is 4.97 mW at either clock.

At 1.05 GHz the three cases gave 107, 46.4 and 31.6 mW and pitches of 46, 24 and 32 um, and we asked for bump
sites at a pitch of at most 32 um on each rail over the block. Release 1.2 keeps those sites. By the estimate
its highest reachable load wants 31.7 um, 0.3 um closer than the sites. The estimate errs high, and on the
1.1 layout at 32 um sign-off measured 1.15% on the workload and 1.60% with every sequence bank at full rate
(``runs/ir_cases.rst``), so we keep the sites and let sign-off's IR check and the full-rate IR cases on the
1.2 layout decide. These figures are estimates. They rest on the typical-only SRAM Liberty, on a mesh like
the measured one, and on the cell power above, and the sign-off power and IR checks on the workload activity
replace them.

Threshold voltage
-----------------

- The technology setup script builds the Liberty sets, LEF list and dont-use list from the RVT and LVT libraries
  only, so no SLVT cell can be chosen by synthesis, repair, tree synthesis or ECO.
- Flops and non-critical logic are RVT. The clock tree and the critical stages (forwarding, cost and argmin)
  may use LVT.
- At least 30% of standard cells must be RVT for the NIC's idle leakage budget. A scripted step after routing
  swaps LVT cells that have slack to RVT until at least 35% are RVT. Fill, tap and decap cells are not counted.

Verification and sign-off
-------------------------

The testbench and the reference model are written from *Interface* alone. The testbench runs and what each
covers are listed in the testbench notes at the end of this page.

The sign-off command, configured in ``signoff/arlb.toml`` with the locked ``signoff/arlb.limits.toml``, signs
off function, equivalence, crossings, timing in both modes at the slow and fast corners, layout, power, IR drop,
DRC and LVS. The project measures the rest with scripts of its own.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Limit
   * - Utilization at the start of placement
     - 62%, with the outline fixed at RTL freeze
   * - Core clock insertion delay
     - at most 380 ps at SS at each flop, macros reported separately
   * - Core clock skew
     - at most 60 ps
   * - Mean clock arrival at the port registers, and sign-off's mean that the port budgets count from
     - within 10 ps of release 1.1 at SS and at FF, for both clocks (release 1.2)
   * - RVT share of standard cells
     - at least 30% (35% aimed at)
   * - SLVT cells
     - none in the final netlist or the GDS
   * - Scan shift
     - a pattern shifts through each of the 17 chains in a flat simulation of the final netlist
   * - Four-state simulation
     - no control output (``desc_ready``, ``dec_valid``, ``lnk_cong_ready``, ``lnk_ack_ready``) is unknown
       after reset

RTL freeze
----------

The RTL was frozen at commit 9703a4b, then the last commit that changed ``rtl/``. The whole sign-off run on
the routed block found nothing in it to change. The outline recorded under Floorplan (core 204.66 x 157.41 um,
die 206.82 x 159.57 um, 33,002 um2) is held from then on. A later RTL change needs a reason from a report, a
review or a failing test, stated in its commit.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect
   * - ``window_t`` removed from ``arlb_pkg.sv`` (commit e983e03)
     - a read of the landed RTL found the type unused, since the sequence unit stores its own word format
     - the synthesized netlist is byte-identical, and the final netlist is still equivalent to the RTL
   * - path mask in ``arlb_config``, ``arlb_lane`` and ``arlb`` (commit 21cf3d5)
     - release 1.1's function, until then a patch applied to a copy of the frozen tree
     - ``rtl/`` is byte for byte the 1.1 patched copy, and equivalence proves it equal to the netlist of the
       released 1.1 layout (``runs/fold.rst``)

Path mask (release 1.1)
-----------------------

Release 1.1 added one register, ``PATH_MASK`` at ``0x0000C``. A set bit ``p`` takes path ``p`` out of the
choice in both lanes and for every group, without touching the tables. Before 1.1, taking a failed link or
plane out of service needed 1,024 config writes of path entries per path, and lost the valid bit of each.
*Interface* describes the block with the mask, and its section Configuration registers says what 1.0 lacks.

Function
~~~~~~~~

- A route descriptor's candidates are the entries that are valid and not masked. Cost, tie rule and rotating
  pointer are unchanged over that set. With no such candidate the descriptor leaves with status 1, takes no
  sequence number and counts in ``STAT_NOPATH``.
- The tables, notifications, aging, config writes and path-entry reads are as in 1.0. A path-entry read
  returns the stored valid bit of a masked path. The in-flight counters go on adding and crediting a masked
  path.
- ``PATH_MASK`` is read-write with reset 0. Bits ``[31:6]`` read 0 and ignore writes. A write gives status 2
  and a read status 3, where 1.0 gave status 5 for the undefined address.

RTL change
~~~~~~~~~~

The change is confined to ``arlb_config`` and ``arlb_lane``, and ``arlb`` connects them.

- ``arlb_config`` decodes ``0x0000C`` as a read-write register. In 1.0 the decode of writable offsets
  excludes 12 to 15, and the default arm of the write and read cases selects ``BIAS[offset[1:0]]`` for the
  group 8 to 15. With 12 now writable, that arm would make a write of ``0x0000C`` also write ``BIAS[0]``, so
  offsets 8 to 11 and offset 12 get arms of their own. The read mux returns the mask in bits ``[5:0]`` and
  zero above. Offsets 13 to 15 stay undefined (status 5).
- Each lane takes the six mask bits. In the cycle before E3 a route descriptor's candidate ``p`` is loaded
  into its candidate register with its valid bit cleared when mask bit ``p`` is set, and any-valid, which
  gates the sequence request, is taken over those masked bits. A fully masked descriptor therefore asks for
  no sequence number, and every later stage sees a candidate set without the masked paths. A config read
  of a path entry loads the candidate registers unmasked, so it returns the stored valid bit.

Ordering
~~~~~~~~

The mask is read in the cycle before E3, and a register write takes effect at its issue edge. A config write
issues only after two edges without issue (section Config ordering), so every descriptor accepted before a
``PATH_MASK`` write has passed E3 and was chosen with the old mask. Every descriptor accepted after the write
issues at least one edge after it and reads the new mask. The rule is the one that ``BIAS`` and ``WEIGHT``
already follow, and nothing in the intake changes.

The lanes read ``arlb_config``'s register directly rather than a copy registered beside each lane. On the
1.0 layout the endpoints that the mask reaches have at least 122 ps of setup slack at SS (the sequence
request of lane 1; candidate valid bits 225 ps, lane 0's status 386 ps, the read-data slots 163 ps). The
mask AND and the any-valid OR add about three gates to the request path, and the mask register's own wire
to the lanes starts a full cycle early. A copy would add twelve flops, twelve scan positions and one more
cycle to the ordering argument without a slack gain.

Implementation in 1.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 built the mask as an ECO on the routed 1.0 layout: an explicit netlist change by script, with the
RTL and bench changes kept as patches on a copy of the frozen tree and a sign-off configuration of its own.
That account, its scripts and its records stand at commit 1362aab (tag ``v1.1``). From release 1.2 the mask
is part of ``rtl/`` and ``tb/``, and the flow synthesizes, places, stitches and routes it with the rest of the
block.

Release 1.2
-----------

Release 1.2 is the 1.1 function, path mask included, implemented again for a faster speed grade:
``clk_core`` at 0.909 ns (1.10 GHz) at SS, 0.63 V and 100 C. It is a drop-in for the chip. The chip
floorplan, the neighbours' wiring, the chip's clock balance and the bump sites do not change, so the layout
keeps the outline, pins, pin order, scan ports and chain count of 1.1 and the clock arrival at its port
registers. Every other requirement holds as for 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.1
     - 1.2
   * - ``clk_core`` in ``func``, uncertainty 30 ps and 8 ps
     - 0.952 ns
     - 0.909 ns
   * - crossing and asynchronous input bound
     - 0.952 ns
     - 0.909 ns (one core period)
   * - ``clk_link``, scan shift, port budgets, insertion and skew limits
     - as for 1.0
     - unchanged
   * - outline
     - die 206.82 x 159.57 um, core 204.66 x 157.41 um
     - identical
   * - pins, pin order, scan ports
     - 17 chains, 16 on ``clk_core`` and one on ``clk_link``
     - identical
   * - mean clock arrival at the port registers, SS and FF
     - as measured on the 1.1 layout (below)
     - within 10 ps of 1.1
   * - latency, throughput
     - 7 cycles, at least 1.8 decisions per cycle
     - unchanged in cycles
   * - SRAM floor for power and IR
     - 3 mW
     - 3.14 mW (full read rate at 1.10 GHz)

The bench is cycle-based and takes its core period from the design description. On the folded RTL at
0.909 ns it passes with 1.85 decisions per cycle and a latency of seven cycles (testbench notes, section
Results). Beyond the fold, no RTL change has been made for 1.2.

Clock arrival
~~~~~~~~~~~~~

The chip's tree is balanced to 1.1, and the transmit engine and packet builder exchange flops with the port
registers without retiming. The port registers are the flops that capture a data input or launch a data
output, found from the data ports through the timing graph. They take no useful skew and keep the block's
common latency. The clock script compares two means with 1.1 at SS and at FF, and each must be within
10 ps:

.. list-table::
   :header-rows: 1

   * - Mean, release 1.1
     - ``clk_core`` SS
     - ``clk_core`` FF
     - ``clk_link`` SS
     - ``clk_link`` FF
   * - late arrival at the port registers, by the clock script on the 1.1 layout
     - 234.3 ps
     - 138.7 ps
     - 122.4 ps
     - 69.0 ps
   * - sign-off's mean, which the port budgets count from (integration notes of 1.1)
     - 228.7 ps
     - 137.4 ps
     - 118.1 ps
     - 67.1 ps

The port budgets count from the block's own mean arrival, so they would not show a tree that came out late
against the chip, and the insertion limit alone allows one well over 100 ps later than 1.1's. The flow
therefore builds the trees to 1.1's depth and delays a tree that comes out early at its root (*Floorplan
implementation*, section Clock tree).

Useful skew on an internal register, where it is used, is bounded by that register's hold slack at FF in
both ``func`` and ``shift`` (a scan input comes from the chain predecessor at the common latency), and by the
skew and insertion limits, and the stage downstream of a delayed register is timed in the same step. None
was applied in 1.2, because the routed layout met setup without it.

Timing at 0.909 ns
~~~~~~~~~~~~~~~~~~

The cycle is 43 ps shorter. A first trial on the 1.1 floorplan met setup at every stage (+0.6 ps at
placement, +5.7 ps after the tree, +25.0 ps after routing, all at SS) with +10.1 ps of hold at FF, but both
trees came out late against 1.1. The core tree was a level deeper, with its port registers 18.6 ps late at
SS, and the link tree reached 90 um to a congestion FIFO that the placer had pulled away from its pins. With
the link strip region and the tree settings of *Floorplan implementation*, the routed layout has +18.5 ps of
setup at SS and +6.5 ps of hold at FF in the flow's extraction, no overflow and no router violation, and its
port registers are within +5.6 ps (core) and +4.8 ps (link) of 1.1 at SS and FF. Sign-off's whole run on
that layout gives +24.1 ps of setup at SS and +6.8 ps of hold at FF, and passes (``make signoff`` at 596ee84,
``runs/release1_2_closure.rst``).

Power rises with the clock. The sign-off configuration sets the SRAM floor at 3.14 mW, and the full-rate IR
cases take a sequence bank at 6.07 mW, which they scale from 5.8 mW by the core period in the design
description (section Power grid and static IR drop).

Lock and pending items
~~~~~~~~~~~~~~~~~~~~~~

The sign-off lock holds the folded bench and the 1.2 limits, with the core clock and the crossing bound at
0.909 ns. The 1.0 RTL, constraints and flow are no longer locked, since the fold and 1.2 change them.
Releases 1.0 and 1.1 are rebuilt from their own commits (tags ``v1.0`` and ``v1.1``), each with its own copy
of the limits at 0.952 ns.

``tb/pending`` holds one row ``*`` while the speed grade is in work, so any item may stand open with its
figure. A target that three different, well-founded attempts miss stays listed with its best figure and
cause. Release 1.2 then goes out from the best routed database, the README says that it is not signed off at
1.10 GHz, and 1.1 stays the signed-off 1.05 GHz grade.

Release 1.3
-----------

Release 1.3 is the 1.2 block with what a metal-only fix needs built into its base layers: spare cells, and a
revision register whose low byte is set in the wiring. Release 1.3.1 is the first metal-only change on the
routed 1.3 database. Both are drop-ins for 1.2, with the same outline, pins, pin order, scan ports, chain
count, clock arrival at the port registers within 10 ps of 1.1's, ``clk_core`` at 0.909 ns at SS, and every
other target of 1.2.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (``0x0000F``, read-only) holds the base revision in ``[15:8]`` (``0x13``) and the metal revision
in ``[7:0]`` (0 in 1.3, 1 in 1.3.1). A read leaves with status 3 and a write with status 5. The base revision
is a constant of the RTL. Each metal revision bit has a tie-high and a tie-low cell side by side near the
configuration read mux, and its net is joined to one of them. A bit is therefore changed in the wiring alone.

Spare cells
~~~~~~~~~~~

The base holds clusters of spare cells, all RVT, inserted after global placement and legalized with the
design. A cluster holds inverters, NAND2, NOR2, AOI21, OAI21, AOI22, XOR2, AND2, OR2, a buffer, one scan
flip-flop (``SDFHx1``) and a tie-high and a tie-low cell. Spare inputs are tied low, outputs are open, and the
flip-flop's clock, data, scan input and scan enable are tied low, so that it is no sink of the clock tree and
is on no scan chain. Every standard cell of the core lies within 30 um (x plus y) of a cluster. The mix, the
sites and the count are derived in the floorplan notes (section Spare cells).

Metal-only change (1.3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

``SWEEP_INTERVAL`` counts core cycles, so its reset value of 256 gives 232.7 ns between sweep steps at
1.10 GHz, against 243.7 ns at 1.05 GHz. In 1.3.1 the reset value is 268 (``0x010C``, 243.6 ns at 0.909 ns),
so that a block whose firmware never writes the register ages its entries at the 1.05 GHz rate. The metal
revision becomes 1. Nothing else in the function changes.

The change uses spare cells only. No cell is added, removed, moved or resized, and the wiring changes only
on M2 to M4 and V1 to V3. M1, M5 to M9, V4 to V8 and every base layer, fill included, stay as in 1.3.

Results
~~~~~~~

The 1.3 layout meets every target of 1.2 with the spares in: +19.6 ps of setup at SS and +6.4 ps of hold at
FF at sign-off, port registers within 8.2 ps (``clk_core``) and 9.2 ps (``clk_link``) of 1.1's arrival, and
every cell within 26.83 um of a spare cluster. The clock tree needed a BUFx24 root to keep the intake
registers within 10 ps of 1.1 (*Floorplan implementation*, section Clock tree). The metal change of 1.3.1
uses three spares and rewires ten nets on M2 to M4 and V1 to V3. Its layout keeps every cell, the clock
tree and every other mask, and meets the same timing. Sign-off's frozen check takes the change's V1 vias
as M1 shapes, although the M1 mask is unchanged, so 1.3.1 stands open on that item (*Trelleborg-ARLB*, section
What is closed and what is open).

Open items
~~~~~~~~~~

- Lanes 0 and 1 take a pair in the same cycle, and neither sees the other's decision. Both pointers are 0
  after reset and each moves to the path after its winner, so on a tie shared by both descriptors both take
  the same path, and the pointers stay equal while the winners agree. After a core reset the tie is between
  the two minimal paths, so a cold start sends each pair down one path. A reset offset of one pointer does
  not cure it. A cure (lane 1 taking the first tied path downwards from the shared pointer's previous path)
  changes the one-cycle pointer loop across both lanes, which is an RTL change for a later base and no
  metal fix.
- The base has no via on a spare's output pin, nor on the free pin of a revision tie pair. Every spare
  that a metal change uses therefore needs a new V1 via on M1 (1.3.1: three spare outputs and a tie-high),
  which sign-off's frozen check counts as an M1 change (above). A via left on its place under another net
  is not counted, as a mock of the 1.3 layout showed. A later base could carry a V1 via and an M2 landing
  on each spare output and each free tie pin, and a change could keep the tie vias on the spare inputs
  that it uses; a change would then need no new V1 via. That is a base change, not open to a metal fix.

Release 1.4
-----------

Release 1.4 is a new base, implemented again from the RTL in the 1.3 outline, pins, pin order, scan ports and
chain count, with the spare clusters and revision tie pairs of 1.3. It carries the function of 1.3.1
(``SWEEP_INTERVAL`` resets to 268) and mends two faults of the 1.3 RTL:

- A config write of a path entry accepted at ``c0 + 1`` or later of a notification of that entry could lose
  its cost and age to the notification, which the engine applied after it and the pending set ranked as
  newer (section Table writer and visibility).
- A link reset asserted close to a ``clk_link`` edge could reach the FIFO write-side flops through two clear
  arcs inside the edge's setup window, and they could take different values of the push (section Clocks,
  resets and modes).

``REVISION`` reads ``0x00001400``: base revision ``0x14`` and metal revision 0. Every other target of 1.3
stands, the clock arrival at the port registers within 10 ps of 1.1's among them. The open items of release
1.3 (above) stand as well, since the release adds no feature.

.. include:: units/bench.rst
