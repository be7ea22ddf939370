Floorplan implementation
========================

The floorplan follows the plan in the specification (section Floorplan). The flow derives the outline from
the synthesized netlist on every run, and places the macros, pins, taps and power grid by query. This page
gives the sizes the flow uses and why.

Outline
-------

Utilization counts the standard cells after the scan swap plus the macros (10,674 um2), over the core area.
Taps are left out, because they are placed after the outline is fixed. The core height is the square root of
the core area over 1.3, rounded to a row (0.27 um), and the width is 1.3 times the height, rounded to a site
(0.054 um). The die adds 1.08 um on each side for the pins. The first synthesis of the full RTL gave
8,129 um2 of cells, and 9,364 um2 after the scan swap, for a core of 204.98 by 157.68 um. The frozen RTL
gives 9,274 um2 after the scan swap, so the core is 204.66 by 157.41 um. That outline is held from RTL freeze
on, and the floorplan script prints the outline that 62% would give beside it.

Width budget
------------

From west to east, every item but the intake strip has a fixed width. The intake strip takes what is
left, and the floorplan script stops when it falls below 5.4 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Derivation
   * - Intake strip
     - W - 181.09
     - 23.90 at the current size
   * - Path bank row
     - 135.10
     - 6 x 16.72 + 3 x 10.152 + 2 x 2.16
   * - Gap to the sequence banks
     - 2.16
     - two halos, so that no row is left in it
   * - Sequence bank columns
     - 35.73
     - 2 x 8.36 + 19.008
   * - Output strip
     - 8.10
     - the 322 output register bits and their port buffers

The row fits down to a core width of 186.5 um, which is about 5,900 um2 of cells. Below that the pair
channels must narrow towards 10 um or the output strip must go.

Height budget
-------------

- Lane 0 banks sit on the south core edge (42 um).
- Lane 1 banks sit 12.15 um below the north core edge (42 um). The strip above them holds the link
  FIFOs and the table writer next to the north pins.
- The band between the rows (61.5 um at the current size) holds each lane's cost and argmin logic,
  lane 0 in its lower half and lane 1 in its upper half.
- The sequence columns are stacked from the south edge with 2.16 um between banks (140.88 um). The
  rows above them run the full width of the block, so they get taps in the usual way.

Macro placement
---------------

The floorplan script finds the banks by master name and by instance name pattern, never by a list of
names. The patterns are set in ``flow/arlb/setup.tcl``.

- Every macro pin of both SRAMs lies on the left edge (M4). The first bank of each pair is mirrored
  (MY, FN in DEF), so that its pins face its partner's across a 10.152 um channel. Neighbouring pairs
  stand back to back, 2.16 um apart.
- The west sequence column is mirrored and the east column is not, so that both face a 19.008 um
  channel. That channel holds the sequence unit next to both lanes' assembly stage, and the spacing
  spreads the banks' power.
- Macros are placed with ``place_macro``, which puts their M4 pins on the M4 tracks (a lower edge on the
  0.048 um grid). Lane 0 and the sequence columns stand on the south core edge, within one track.
- Where an M5 track crosses a macro pin, the macro is moved half a track (24 nm) away from its pins. The
  pins are then reached on M4 from the side. A via dropped into the pin instead breaks the end-of-line rule
  against the macro's own M4 supply rail 48 nm further in.
- Rows are cut 1.08 um around every macro (the halo). The six pair channels carry soft placement
  blockages, so global placement keeps unrelated logic out of them and leaves room for the read
  registers' hold buffers. At the current size the read registers meet setup by over 600 ps from
  outside the channels, so they are not moved into them.

Pins
----

``flow/arlb/pin_order.tcl`` gives the order of the pins along each edge for the neighbours. Each
group is spread evenly over its share of the edge, on M4 for the west and east edges and on M5 for
the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Share of the edge
   * - West
     - ``desc_valid[0]``, ``desc_data[127:0]``
     - 0.03 to 0.47
   * - West
     - ``rst_core_n``, ``clk_core``
     - 0.48 to 0.52
   * - West
     - ``desc_valid[1]``, ``desc_ready``, ``desc_data[255:128]``
     - 0.53 to 0.97
   * - East
     - lane 0: ``dec_valid[0]``, ``dec_ready[0]``, ``dec_data[159:0]``
     - 0.03 to 0.48
   * - East
     - lane 1: ``dec_valid[1]``, ``dec_ready[1]``, ``dec_data[319:160]``
     - 0.52 to 0.97
   * - North
     - ``lnk_cong_*``
     - 0.05 to 0.45
   * - North
     - ``rst_link_n``, ``clk_link``
     - 0.47 to 0.53
   * - North
     - ``lnk_ack_*``
     - 0.55 to 0.95
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 0.10 to 0.90

Power grid
----------

Signals use M1 to M7. M8 and M9 carry only the supplies, and the supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over the cells
     - 0.12
     - 5.4
   * - M6
     - straps over the cells
     - 0.288
     - 5.4
   * - M5
     - straps across each macro's M4 supply rails
     - 0.12
     - 2.16
   * - M7
     - links from M6 to M8
     - 0.544
     - 10.8
   * - M8, M9
     - mesh
     - 1.6
     - 10.8

M6 and M8 both run horizontally, so the mesh needs the sparse M7 straps to reach the lower grid. They
take about 5% of the M7 tracks. The vias from M6 to M7 and from M8 to M9 use a cut pitch of 0.078 and
0.114 um, because the default via arrays break the V6 and V8 spacing rules. The platform leaves M8 and
M9 without resistance, which stops the drop analysis, so the flow sets the extraction rules' values
(8.4e-3 and 8.9e-3 in ``set_layer_rc``).

Taps
----

Taps are placed every 25 um along each row, with a tap at both ends of every row segment. A row
segment that still has none (a short row beside a macro) gets one in its middle. The kit's rule is
30 um from any cell to a tap.

Scan
----

Every ``DFFHQN`` flop is rebuilt as the ``SDFH`` of the same size and threshold voltage before
placement, with SE on ``scan_en``. The first stage of every synchronizer stays a plain flop, so that no
chain passes through it. The reset synchronizers and the port readies keep their asynchronous clear
and are not scanned, since no scan flop has one. Clock gates that synthesis inferred get their SE pin
joined to ``scan_en``.

After global placement the flops of each clock are cut into chains: sixteen balanced chains on
``clk_core`` (``scan_in[15:0]``, ``scan_out[15:0]``) and one on ``clk_link`` (``scan_in[16]``,
``scan_out[16]``). The flops are sorted into vertical bands of equal count, and each band is walked
from south to north. ``SDFH`` has only QN, so every chain inverts at each flop.

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.py`` on the floorplan and placed DEF files. It
fails on any of these:

- utilization at the start of placement outside 62 +- 2%, or an aspect other than 1.3 (+- 0.01),
- a macro moved after the floorplan, off the site grid, in another orientation or edge position than
  above, or a pair channel outside 10 to 12 um or a sequence channel outside 18 to 22 um,
- a missing soft blockage over a pair channel, a row or a cell inside a macro halo,
- a pin on another edge or out of the order of the pin order file, or a port that it does not list,
- a signal layer above M7, or a supply mesh without M8 and M9,
- a plain flop outside the exclusions, a chain that does not run from its ``scan_in`` to its
  ``scan_out``, core chains that differ by more than one flop, or a scan flop on no chain.

The check was run on copies of the placed DEF with one fault each, and failed on every copy with the
line below among others. ``make check-faults`` (``tests/check_faults.sh``) makes the same copies under
``build/check_faults/`` and fails unless the check exits non-zero with that line.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the placed DEF
     - Failing line
   * - path bank 0 of lane 0 turned from FN to N
     - ``FAIL lane 0 banks face in pairs (N N FN N FN N)``
   * - sequence bank 0 moved 2 um east
     - ``FAIL macros where the floorplan put them: moved u_seq.g_bank[0].u_ram.u_macro``
   * - ``desc_valid[0]`` moved to the east edge
     - ``FAIL pins on the sides of the pin order: desc_valid[0]``
   * - SI of ``u_pair_queue.slot_status[2][0]`` taken off its net
     - ``FAIL chain 9 runs from scan_in to scan_out through 458 flops``
