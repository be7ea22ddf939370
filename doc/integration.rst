Integration notes
=================

ARLB is a hard block of the NIC, placed once for each fabric link. It sits between the transmit engine on its
west side, the packet builder on its east side and the fabric receive side across a channel to the north. The
outline was fixed at RTL freeze: the die is 206.82 x 159.57 um (33,002 um2) and the core 204.66 x 157.41 um.
Signals use M1 to M7, and M8 and M9 carry only the supply mesh. Port behaviour is specified in *Interface*.

Release 1.4 is the block handed off. It is a new base, implemented again from the RTL with the outline, pins,
pin order, scan ports and chain count of 1.3, and with the 36 spare clusters and metal revision tie pairs of
1.3. Its ports, pins and outline are also 1.2's, so it drops into the chip in the place of 1.2 or 1.3. It has
the function of 1.3.1 and mends two faults of the 1.3 RTL (*Interface*, section Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change in 1.4
   * - Function
     - ``REVISION`` at ``0x0000F`` (read-only) reads ``0x00001400``, and ``SWEEP_INTERVAL`` resets to 268 as in
       1.3.1 (section Revision and metal changes). A config write of a path entry is no longer lost to an
       older notification of that entry (*Interface*, section Ordering and timing rules)
   * - Link reset
     - a link transfer close to the fall of ``rst_link_n`` is taken whole or not at all (section Resets)
   * - Clock arrival
     - the tree is built again, and the mean arrival at the port registers stays close to 1.1's at SS and FF,
       as the chip's tree requires (tables under Clocks)
   * - Scan chains
     - stitched again, with new chain lengths and output polarities (table under Scan). Spare flops are on
       no chain
   * - Power
     - drop and power of the 1.4 sign-off run. The full-rate IR cases were not run (section Power)
   * - Views
     - every hand-off view is written from the 1.4 layout (section Hand-off views)

Revision and metal changes
--------------------------

Software tells the releases apart by ``REVISION``. Bits ``[15:8]`` hold the base revision, which changes with
every release that needs new base masks. Bits ``[7:0]`` hold the metal revision, which counts the metal-only
changes on that base. Each metal revision bit has a tie-high and a tie-low cell side by side at the
configuration read mux, and its net is joined to one of them in the wiring, so a bit changes with the metal
masks alone. Releases before 1.3 have no ``REVISION`` (*Interface*, section Configuration registers), and 1.3
reads ``0x00001300``.

Release 1.3.1 was a metal-only change on the 1.3 base. It reads ``0x00001301`` and resets ``SWEEP_INTERVAL``
to 268. It was never signed off and is not handed off.

The base holds 36 clusters of 20 RVT spare cells (720 cells) spread so that every standard cell lies within
30 um of a cluster (*Floorplan implementation*, section Spare cells). A cluster holds three INVx1, an
INVx2, three NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an XOR2x2, an AND2x2, an OR2x2, a
BUFx2, a BUFx4, an SDFHx1 and a tie-high and a tie-low cell. Spare inputs are tied low and outputs are open.
The spare flops have their clock tied low, are no sinks of the clock tree and are on no scan chain. In 1.4
every spare is free.

Ports and pin sides
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 9 11 11 11

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget
     - Load
   * - Descriptors in
     - ``desc_valid[1:0]``, ``desc_ready``, ``desc_data[255:0]``
     - west
     - ``clk_core``
     - 400 ps
     - 4 fF
   * - Decorated out
     - ``dec_valid[1:0]``, ``dec_ready[1:0]``, ``dec_data[319:0]``
     - east
     - ``clk_core``
     - 420 ps
     - 4 fF
   * - Congestion
     - ``lnk_cong_valid``, ``lnk_cong_ready``, ``lnk_cong_data[63:0]``
     - north
     - ``clk_link``
     - 560 ps
     - 10 fF
   * - Acknowledgments
     - ``lnk_ack_valid``, ``lnk_ack_ready``, ``lnk_ack_data[63:0]``
     - north
     - ``clk_link``
     - 560 ps
     - 10 fF
   * - Core clock and reset
     - ``clk_core``, ``rst_core_n``
     - west, middle
     -
     - asynchronous reset
     -
   * - Link clock and reset
     - ``clk_link``, ``rst_link_n``
     - north
     -
     - asynchronous reset
     -
   * - Scan
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - both
     - 4 ns in shift
     - 4 fF

The pins of each edge are placed in groups, in the order that the neighbours' facing pins should follow. On the
west edge slot 0 (``desc_valid[0]``, ``desc_data[0:127]``) fills the lower half and slot 1 (``desc_valid[1]``,
``desc_ready``, ``desc_data[128:255]``) the upper half, with ``rst_core_n`` and ``clk_core`` between them at
the middle. The east edge is divided in the same way, with lane 0 (``dec_valid[0]``, ``dec_ready[0]``,
``dec_data[0:159]``) below lane 1. Bit numbers rise from bottom to top on both edges. When the transmit engine
and the packet builder order their facing pins the same way, each of their slot 0 and lane 0 bits lies opposite
the block's matching bit in the lower half, and each slot 1 and lane 1 bit in the upper half, so the buses need
no crossing in the channel.

Each pin sits on the track nearest to an even spread of its group, so the pitch inside a bus alternates between
two multiples of the 0.048 um track pitch, and the tables give that range. Coordinates are in um from the lower
left corner of the die. The tables are generated by ``scripts/pin_table`` from the final DEF, and
``doc/pin_list.txt`` holds every pin with its edge, layer, position and direction. The script writes neither
file and stops with an error if the DEF has no pins section, a pin has no placement or lies off the die edge,
or a line cannot be parsed. On a copy of the final DEF with ``clk_core`` moved 5 um inside the west edge it
stopped with ``pin_table: FAIL pin clk_core (line 388762) is not on an edge of the die``.

.. include:: pin_order.inc.rst

Clocks
------

``clk_core`` runs at 1.10 GHz (0.909 ns) at SS, 0.63 V and 100 C (1.05 GHz, 0.952 ns, in 1.0 and 1.1). ``clk_link`` runs at 900 MHz (1.111 ns) and is
asynchronous to it. Both run at 10 ns in scan shift.

The transmit engine and the packet builder exchange flops with ARLB without retiming. The chip's clock tree must
therefore balance all three blocks to one latency at the core clock. Inside the block the core clock reaches
its registers with at most 380 ps of insertion delay at SS and at most 60 ps of skew. The chip tree should
treat ``clk_core`` as a sink with the mean insertion below. The macro clock pins hang on the same register
tree.

.. list-table:: Clock arrival from the clock pin, release 1.4 layout (``make check-clock``)
   :header-rows: 1

   * - Clock and sinks
     - Mean at SS
     - Range at SS
     - Mean at FF
     - Range at FF
   * - ``clk_core``, 12,926 registers
     - 244.5 ps
     - 231.7 to 259.0 ps
     - 147.4 ps
     - 137.5 to 159.0 ps
   * - ``clk_core``, 28 macro clock pins
     - 255.0 ps
     - 247.1 to 260.8 ps
     - 155.3 ps
     - 150.0 to 158.9 ps
   * - ``clk_link``, 678 registers
     - 124.8 ps
     - 121.8 to 129.7 ps
     - 76.6 ps
     - 73.3 to 79.5 ps

These figures come from the project's clock report, with extracted wires and no derate. The chip's tree is
balanced to 1.1, so the report also compares two means with 1.1 at each corner, and each must stay within
10 ps: the mean at the port registers (the flops that capture a data input or launch a data output), and the
mean that sign-off takes as the reference of the port budgets.

.. list-table:: Mean arrival against release 1.1
   :header-rows: 1

   * - Mean
     - ``clk_core`` SS
     - ``clk_core`` FF
     - ``clk_link`` SS
     - ``clk_link`` FF
   * - port registers, 1.4 (clock report)
     - 242.1 ps
     - 145.0 ps
     - 124.7 ps
     - 76.6 ps
   * - port registers, 1.1 (clock report)
     - 234.3 ps
     - 138.7 ps
     - 122.4 ps
     - 69.0 ps
   * - port budgets' reference, 1.4 (sign-off)
     - 235.9 ps
     - 143.7 ps
     - 121.4 ps
     - 75.3 ps
   * - port budgets' reference, 1.1 (sign-off)
     - 228.7 ps
     - 137.4 ps
     - 118.1 ps
     - 67.1 ps

Every 1.4 mean lies 2.3 to 8.2 ps after 1.1's, and the budgets' reference of ``clk_link`` at FF comes
closest to the window's end.

The port registers take no useful skew and keep the block's common latency. The core tree has a BUFx24 root
and upper levels, and a tree that comes out early gets delay buffers between its clock pin and its root,
which bring it to 1.1's arrival (*Floorplan implementation*, section Clock tree). In 1.4 the link tree has one
such buffer and the core tree none.

The link budgets count from the mean arrival of ``clk_link`` at the block's link registers, so the chip must
account for that insertion on the receive side as well.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin. This holds
only while the chip tree balances the block with its neighbours as above. Each budget applies to inputs and
outputs alike. Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs are timed into the loads in the table.
Every input lands on a register at its edge and every output leaves from one, with one buffer at the port.

An input with a 400 ps budget must therefore be stable at most 400 ps after the mean arrival of its clock at
the block's registers (the port budgets' reference in the table above), and an output is valid
no later than its budget before the next mean arrival. The project's SDC states this through the sign-off
command's helper. The hand-off SDC is written from the timing session after the tree instead, so it sources
nothing and names one reference register for each clock, the one nearest the mean at every corner. In 1.4
these are ``u_pair_queue.slot_desc[3][93]$_DFFE_PP_/CLK`` for ``clk_core`` and
``u_link_rx.u_ack_fifo.words[4][42]$_DFFE_PP_/CLK`` for ``clk_link``. Every input and output delay in it is
given against that pin (``-reference_pin``).

Resets
------

Both resets are asynchronous active-low inputs. They are released inside the block in step with the clock that
they serve, and both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_core_n``
     - Clears the whole block, including notifications and acknowledgments already accepted. All three readies
       fall at once. ``desc_ready`` rises within 300 core cycles of the release, after the init sweep.
     - 4 ``clk_core`` and 4 ``clk_link`` cycles
   * - ``rst_link_n``
     - Holds ``lnk_cong_ready`` and ``lnk_ack_ready`` low. Nothing already accepted is lost, and descriptor
       traffic goes on.
     - 4 ``clk_link`` cycles

The lengths are derived in *Trelleborg-ARLB design specification*, section Clocks, resets and modes. A
reset shorter than its minimum is outside the interface rules.

A link transfer at a ``clk_link`` edge less than 450 ps after ``rst_link_n`` falls is outside the interface
rules as well. The block takes its word whole or not at all, and at every edge from 450 ps on both link
readies are low at the pins and no word is taken (*Interface*, section Resets). On the 1.4 layout at SS,
``make check-reset-window`` finds the gated push at the D pins of its flops, setup included, 286.2 ps after
the fall, and the readies low at the pins after 279.2 ps.

Scan
----

The block has 16 core chains on ``clk_core`` and one link chain on ``clk_link``, built from muxed scan flops.
Each chain stays inside one clock domain. ``scan_en`` drives the test enable of every clock gate, so gated
registers shift, and it must be held low in functional mode. Shift runs at 100 MHz, with a 4 ns budget on the
scan ports.

Chains are stitched by location after global placement. Every ``scan_out`` leaves through a port buffer.
The SDFH flops have only an inverted output, so a chain of odd length delivers its pattern inverted at
``scan_out``. The 1.4 layout is stitched afresh, and its chain lengths and output polarities differ from
those of 1.3. The 36 spare flops are on no chain.

.. list-table:: Scan chains of release 1.4 (``make check-scan``)
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Output
   * - 0 to 4, 6 to 9, 11 to 14
     - ``clk_core``
     - 807
     - inverted
   * - 5, 10 and 15
     - ``clk_core``
     - 808
     - true
   * - 16
     - ``clk_link``
     - 664
     - true

``reports/scan_chains.txt`` of the hand-off lists every chain with its shift simulation.

Power
-----

The grid ends in an M8 and M9 mesh, fed from the chip's bump sites on M9. The supply nets are ``VDD`` and
``VSS``. Each bump is modelled over its pad footprint.

Bump sites are requested at a pitch of at most 32 um on each rail over the block, the same sites as for 1.1.
The pitch was first derived in *Trelleborg-ARLB design specification*, section Power grid and static IR
drop, from the SRAMs' Liberty power at the highest reachable load of the sequence banks. Sign-off IR runs on
the routed 1.2 block at 1.10 GHz measure it (``runs/ir_cases.rst``):

.. list-table::
   :header-rows: 1

   * - Load
     - Bump pitch
     - Worst drop
   * - workload activity, each SRAM at 3.14 mW or more (87.6 mW)
     - 32 um
     - 1.34% on VDD
   * - every sequence bank at full rate (6.07 mW), which bounds the highest reachable load
     - 32 um
     - 1.80% on VDD
   * - every sequence bank at full rate
     - 50 um
     - 3.28% on VSS, over the 3% limit

The sign-off configuration adds SRAM power per macro kind, so the reachable pattern (two banks at full rate,
a third at 82%, five at 3.14 mW) cannot be given bank by bank, and the bound takes every bank at full rate.
At 32 um that bound leaves 1.2 points of margin. At 50 um it fails at the foot of the east sequence column,
where the lowest row of VSS bumps is 32 um away. The request therefore stays at 32 um on each rail over the
block. All three figures rest on the typical-only SRAM Liberty and are estimates.

On the 1.4 layout sign-off reads 87.4 mW and a worst static drop of 1.20% on VDD (8.42 mV) and 0.73% on VSS, an estimate on the same
SRAM views. The full-rate cases of ``runs/ir_cases.rst`` were not run on 1.4.

The static drop inside the block is at most 3% per rail, measured from its bump sites down to the cells. The
chip's own drop, from the supply to those bump sites, adds to it, so the chip budget must leave room for the
block's 3%.

Hand-off views
--------------

``make handoff`` collects the views and reports of release 1.4 into ``build/handoff/arlb/``, from the final
layout and its whole sign-off run, with a manifest that gives each file's size and SHA-256. It fails when a
file is missing or empty, when the sign-off run judged another DEF or GDS, and when that run did not end in
SIGNOFF PASS, or in SIGNOFF OPEN with every open item under a ``tool:`` row of ``tb/pending``. ``tb/pending``
is empty, so only SIGNOFF PASS gives a hand-off. ``make signoff`` runs it last. The outline and pins are those
of 1.3, and every view is written from the 1.4 layout. The views of earlier releases come from ``make
signoff`` at their own commits, those of 1.3 and 1.3.1 at a9a750c. None of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``arlb.gds``
     - the routed block, merged with the standard cell and SRAM layouts
   * - ``arlb.lef``
     - abstract with outline, pins and obstructions
   * - ``arlb_func_SS.lib``, ``_TT``, ``_FF``
     - port timing in ``func``, one timing session for each corner
   * - ``arlb_shift_SS.lib``, ``_FF``
     - port timing in ``shift``, for the chip's scan ports
   * - ``arlb.v``
     - final Verilog netlist, scan stitched and threshold voltages swapped
   * - ``arlb_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics. The platform has one extraction model, so the three files hold the same
       extraction under each corner's name.
   * - ``arlb_func.sdc``, ``arlb_shift.sdc``
     - constraints written from the timing session, self-contained
   * - ``setup_tech.sh``
     - the technology setup script, which builds the RVT and LVT Liberty sets at SS, TT and FF, the LEF list
       and the dont-use list from the platform, with no SLVT library
   * - ``pin_list.txt``
     - every pin with its edge, layer and position
   * - ``reports/timing_summary.txt`` and ``reports/timing/``
     - worst setup paths at SS and hold paths at FF, both modes, from the sign-off run of the same DEF and GDS
   * - ``reports/ir_drop.txt``
     - worst static drop per rail and where it is, from the same sign-off run
   * - ``reports/vt_mix.txt``
     - RVT, LVT and SLVT counts over standard cells, with fill, tap and decap counted apart
   * - ``reports/clock_report.txt``, ``clock_report_FF.txt``
     - clock insertion and skew at SS and FF, flops and macros apart
   * - ``reports/scan_chains.txt``
     - each chain's clock, length and output polarity, with the shift simulation

The timing models hold no arc for ``scan_en``, which both modes hold constant, or for the 47 unread link data
inputs. The model writer leaves out exceptions with ``-through`` or ``-to``, such as the crossing bounds to
the synchronizer pins, so the models may be tighter than the block there.

Own checks
----------

The project's own scripts judge what the sign-off command does not measure:

- ``flow/check_route.py`` fails on router violations, unrouted nets or negative setup or hold slack in a
  route summary that ``tb/pending`` does not list, and on a line that it cannot read.
- ``scripts/scan_shift`` traces every chain of the final netlist back from its ``scan_out`` and shifts a
  pattern through all of them in the simulator.
- ``scripts/clock_report.tcl`` measures insertion delay and skew at SS against the limits in *Clocks*.
- ``scripts/reset_window.tcl`` times, on the final layout at SS, the path from ``rst_link_n`` through the
  push gate to the write-side flops (setup included) and through the ready flops' clear to the ready pins,
  which sign-off does not trace, against the 450 ps of *Resets*.
- ``scripts/push_split`` proves on the RTL of each link FIFO that the next states of its write-side flops
  with the push at 0 and at 1 differ in at most one bit, from every state.
- ``scripts/vt_mix`` counts threshold voltages in the final DEF, and ``scripts/gds_slvt`` looks for SLVT
  cells in the GDS. Both fail on an SLVT cell and on an RVT share below 30%.
- ``signoff/bump_sources.py`` writes the sign-off feed points from the M9 straps of the final DEF.
- ``flow/arlb/view_sdc_check.tcl`` reads each written hand-off SDC back at every mode and corner, and
  ``scripts/handoff`` refuses a missing or empty view and a sign-off run of another layout.

Each was run once on a copy of its input with one fault planted, and failed with the line below. The
floorplan check's cases are in *Floorplan*, and the four-state check's in the bench notes. ``make
check-faults`` (``tests/check_faults.sh``) makes the same copies under ``build/check_faults/`` and fails
unless every check exits non-zero with its line. The last five cases were run by hand on copies and are not
in that script.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Check
     - Fault in the copy
     - Failing line
   * - ``check_route.py``
     - ``router_violations 3`` in the route summary, no pending rows
     - ``check_route: router_violations 3, router violations not listed in ...``
   * - ``check_route.py``
     - ``setup_wns_ps -12.5``
     - ``check_route: setup_wns_ps -12.5, negative setup slack not listed in ...``
   * - ``check_route.py``
     - an added line ``router violations: 3``
     - ``check_route: unreadable line in ...: router violations: 3``
   * - ``scan_shift``
     - SI of ``g_lane[0].u_lane.candidate[0][0]`` tied to ``1'b0``
     - ``scan_shift: FAIL chain 5 is tied to 1'b0``
   * - ``scan_shift``
     - clock of ``g_lane[0].u_lane.read_data[226]`` through an added inverter
     - ``scan_shift: FAIL chain 8: 29 of 64 bits wrong, the first at bit 1``
   * - ``clock_report.tcl``
     - a copy of the script with a 20 ps skew limit, since the limits are set in the script
     - ``clock_report: FAIL clk_core flops skew 28.6 ps over 20 ps (...)``
   * - ``reset_window.tcl``
     - a copy of the script with a 100 ps window
     - ``reset_window: FAIL the pushes close 286.2 ps after rst_link_n falls, over 100.0 ps``
   * - ``push_split``
     - a copy of the FIFO whose word enable also takes the push
     - ``push_split: FAIL arlb_link_rx.u_cong_fifo: the next states with push 0 and 1 differ in more than one
       flop bit, ...``
   * - ``vt_mix``
     - one ``INVx1_ASAP7_75t_R`` renamed to ``INVx1_ASAP7_75t_SL``
     - ``vt_mix: FAIL 1 SLVT cells, such as INVx1_ASAP7_75t_SL``
   * - ``vt_mix``
     - RVT cells renamed to LVT until 29.5% are left
     - ``vt_mix: FAIL RVT share 29.5% is below 30%``
   * - ``gds_slvt``
     - one inverter placed as an ``INVx1_ASAP7_75t_SL`` copy of its cell
     - ``gds_slvt: FAIL 1 SLVT cells, such as INVx1_ASAP7_75t_SL``
   * - ``gds_slvt``
     - RVT instances placed as LVT cells until 29.5% are left
     - ``gds_slvt: FAIL RVT share 29.5% is below 30%``
   * - ``bump_sources.py``
     - the M9 straps removed from the final DEF
     - ``bump_sources: no M9 straps of VDD in ...``
   * - ``view_sdc_check.tcl``
     - a written SDC with an added query of a port that does not exist
     - ``view_sdc_check: 1 queries in ... match nothing, such as get_ports no_such_port``
   * - ``view_sdc_check.tcl``
     - a written SDC with a ``source`` line
     - ``view_sdc_check: ... has 1 source lines``
   * - ``handoff``
     - a copy of the views with ``arlb_shift_FF.lib`` emptied
     - ``handoff: FAIL .../arlb_shift_FF.lib is empty``
   * - ``handoff``
     - a copy of the sign-off report naming another DEF hash
     - ``handoff: FAIL the sign-off run judged .../6_final.def (sha256 0000000000000000), not ...``
   * - ``handoff``
     - a copy of the 1.1 ECO's sign-off report with the verdict FAIL and a failed ``ir`` check (run at 1362aab)
     - ``handoff: FAIL the sign-off run of build/eco/path_mask/layout ended FAIL, so nothing is handed off
       (sign-off verdict FAIL, failed checks ir)``

``gds_slvt`` first printed the share of that copy and passed, since it judged only SLVT cells. It now holds
the GDS to the same 30% floor as ``vt_mix`` holds the DEF.

Sign-off status
---------------

Release 1.4 passes its whole sign-off run at 0.909 ns in both modes at every corner, recorded from a clean
clone of d661861 (``runs/signoff/release1_4_record.txt``), and every own script passes on its layout. The
release bars were not run on 1.4. Releases 1.0 to 1.3 passed theirs at their own commits (records in
``runs/signoff/``), and release 1.3.1 was not signed off.

Three margins are small or rest on estimates:

- Every SRAM path is timed with the typical-only views and a 10% derate. Setup at SS has 15.3 ps and hold
  at FF 5.1 ps at sign-off (1.3: 19.6 and 6.4 ps). Flat timing at the chip level can read hold inside a
  block a few ps worse than the block alone does, and 5.1 ps leaves little room for that.
- The ``clk_core`` port registers arrive 7.8 ps after 1.1's at SS and 6.3 ps at FF, and the ``clk_link``
  ones 2.3 and 7.6 ps, inside the 10 ps that the chip's balance allows. The core tree's mean moved by up
  to 16 ps with the tree's slew aim (``runs/release1_4.rst``).
- The 450 ps after ``rst_link_n`` falls rests on the flow's extraction for the ready clear, which sign-off
  does not trace (section Resets).
