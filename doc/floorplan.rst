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
on, and the floorplan script prints the outline that 62% would give beside it. The RTL with the path mask
gives 9,331 um2 after the scan swap and the same outline at 62%.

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
     - 23.58 at the current size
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
  FIFOs and the table writer next to the north pins, and a placement region keeps the congestion FIFO in
  it (section Link strip).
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

Link strip
----------

The congestion FIFO (``u_link_rx.u_cong_fifo``, 200 cells) is held in the link strip by a placement region.
The region runs from the west end of the path rows to the middle of the core, and from one halo above lane
1's banks to the north core edge, which is 24.66 to 103.41 um by 147.42 to 158.49 um at the current size.
It lies under the ``lnk_cong_*`` pins and ends at the middle, next to the ``clk_link`` pin and the
acknowledgment FIFO. Other cells may be placed in it too. The pattern is ``link_strip_cells`` in
``flow/arlb/setup.tcl``, and the floorplan script stops when it matches no cell.

The region was added for release 1.2. Left free at 0.909 ns, the placer pulled the FIFO west of the middle
and down towards both lanes' forwarding compare, about 90 um from the ``clk_link`` pin. The link tree then
needed a level more than 1.1's, and its mean arrival after tree synthesis was about 137 ps, against about
114 ps with the region and an aim of 122.8 ps (section Clock tree). A tree that is late cannot be brought
back by the root delay. The FIFO's words cross into ``clk_core`` under the one-period bound. Their slack at SS
fell from 273.6 ps in the first trial to 166.1 ps with the region (flow's extraction, ``make worst-paths``
sessions of both routed trials), which is still far from the bound.

Clock tree
----------

The tree settings are in ``flow/arlb/setup.tcl`` and the steps in ``flow/arlb/clock.tcl``. In release 1.2
the trees are built to the depth of 1.1's, and a tree that comes out early is delayed at its root, so that
the mean arrival at the port registers stays within 10 ps of 1.1's at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Setting
     - Value
     - Reason
   * - Tree buffers
     - ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` (LVT), ``BUFx24`` at the root
     - 1.2 used ``BUFx12f`` and ``BUFx16f`` with ``BUFx16f`` at the root. With the spares of 1.3 that tree
       came out 8 ps past its aim and put the intake registers 10.9 ps after 1.1's at SS. The stronger
       root and upper levels give paths of five to seven buffers and bring them to +8.2 ps
       (``runs/spare_cells.rst``). 1.0 and 1.1 also allowed ``BUFx4`` and ``BUFx8``.
   * - Slew aim at the register pins
     - 52 ps (50 ps in 1.3, 45 ps in 1.2)
     - with the libraries' own aim the core tree had a level more than 1.1's and came out about 20 ps later.
       The 45 ps aim of 1.2 left the BUFx24 root with 0.7 ps of negative hold after routing. On the 1.4
       netlist the aim moves the core tree's mean by up to 16 ps without a trend, and 52 ps gave the earliest
       of the aims from 50 to 55 ps (``runs/release1_4.rst``)
   * - Skew aim
     - 50 ps
     - against the 60 ps limit
   * - Clock wire estimate
     - M5
     - the platform's default of 51 ohm/um is too high for a tree routed on M5 and M6 (19 ohm/um on M5)
   * - Clock routing layers
     - M4 to M7
     -
   * - Root delay buffer
     - ``BUFx6f`` (LVT), about 8 ps
     - added at the clock port of a tree that is early
   * - Arrival aims at SS
     - ``clk_core`` 245.1 ps, ``clk_link`` 122.8 ps, within 4 ps
     - 1.1's arrival plus what routing takes off the mean after the tree

The aims start from the mean arrival of 1.1 that sign-off takes at SS, 228.7 ps for ``clk_core`` and
118.1 ps for ``clk_link``. The flow judges the tree after clock tree synthesis with parasitics estimated
from placement, and in the first 1.2 trials routing and extraction then took 16.4 ps and 4.7 ps off the
mean. The aims are therefore 228.7 + 16.4 = 245.1 ps and 118.1 + 4.7 = 122.8 ps.

After tree synthesis the macro clock pins are hung on the tree, and then each clock is brought to its aim.
While the mean arrival at SS is earlier than the aim by more than half the delay of the last buffer added
(by more than the 4 ps tolerance before the first), one more root buffer is inserted between the clock
port and its tree, and the mean is measured again. A tree that is already at or past its aim is left as it
is, and the step stops with an error after eight buffers. The SDC is then read again, so that the port
delays count from the tree's new mean. In the 1.2 and 1.3 runs so far the core tree has needed no root
buffer and the link tree one. In 1.3 the core tree comes out at 253 ps, past its aim, so its arrival at the
port registers rests on where the tree splits, and the clock script is what holds it.

The spare cells are released for the tree build and fixed again before the legalization that follows,
because the builder keeps its cells clear of fixed cells and took a level more with the spares fixed.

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

Spare cells
-----------

The base layers hold spare cells, so that a later fix can be made in the wiring alone. We place them in
clusters of 20 RVT cells, with the site of every cluster given by a rule on the floorplan, not by typed
coordinates. The cells are named ``spare_<cluster>_<kind>_<n>`` (``spare_band3_nand2_1``), and each
cluster has its own tie net ``spare_<cluster>_low``, so that an ECO finds them by pattern.

Cluster
~~~~~~~

Each function comes in the size that synthesis uses most in this netlist. None is below x1, because the
dont-use list keeps the xp sizes out of synthesis and repair, and a spare should time like the cells it
joins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Reason
   * - ``INVx1``, ``INVx2``
     - 3, 1
     - inverting a signal is the most common fix, and the x2 drives a longer wire
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 2
     - any small function can be built from them
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - a gated enable or a two-way select in one cell
   * - ``XOR2x2``
     - 1
     - the XOR that synthesis uses most, and smaller than ``XOR2x1`` in this library (0.594 against 0.648 um)
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - the smallest allowed size of each
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a hold fix or a repeater
   * - ``SDFHx1``
     - 1
     - a register added later must be able to join a scan chain, and no metal change can turn a plain flop
       into a scan flop
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the tie-low cell holds every input of the cluster, and the tie-high cell is there for a fix that needs
       a constant 1

A cluster takes 7.29 um of row (1.97 um2) and has 36 inputs on its tie net. Every input is tied low,
including the flop's D, SI, SE and CLK, and every output is open. The gates and the tie net are
``dont_touch``. The flop is not, because the tree builder stops on a ``dont_touch`` flop (ODB-0370). With its
clock tied low it is no sink of the tree and starts no timed path, so repair leaves it alone.

Sites
~~~~~

Every standard cell of the function must lie within 30 um (x plus y) of a full cluster. We measure from the
centre of the cell to the centre of the cluster, which is the mean of the centres of its 20 cells. A plain
grid at that pitch does not fit this floorplan, because a 7 by 6 grid (29.2 by 26.2 um) puts 22 of its 42
sites on macros or their halos.

The clusters are therefore placed by region. The regions are the open parts of the core, found from the
macro boxes and the halo:

- the intake strip, west of the path rows, over the full core height,
- the band between the two bank rows, from the intake strip to the sequence columns,
- the six pair channels, over the height of their banks,
- the sequence channel, up to one halo above the sequence columns,
- the link strip, from the intake strip to the east core edge and from one halo above the lower of lane 1's
  banks and the sequence columns to the north core edge,
- the output strip, east of the sequence columns.

A region of width w and length L gets k lines of n sites along its length, each site in the middle of its
share. The farthest point of the region is then w/(2k) + L/(2n) from a site. The flow takes the fewest
k times n for which that is at most 27 um (``spare_reach`` in ``flow/arlb/setup.tcl``), so that legalization
has 3 um of the rule. A reach of 26 um would give 40 clusters.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Lines x sites
     - Farthest point (um)
     - Clusters
   * - intake strip
     - 22.50 x 157.41
     - 1 x 5
     - 26.99
     - 5
   * - band between the rows
     - 137.26 x 59.09
     - 2 x 6
     - 26.21
     - 12
   * - pair channels
     - 7.99 x 42.00 each
     - 1 x 1
     - 25.00
     - 6
   * - sequence channel
     - 16.85 x 141.98
     - 1 x 4
     - 26.17
     - 4
   * - link strip
     - 182.16 x 15.43
     - 1 x 5
     - 25.93
     - 5
   * - output strip
     - 7.02 x 141.98
     - 1 x 4
     - 21.26
     - 4

That gives 36 clusters and 720 cells (70.9 um2), which is 1.1% of the 63,640 cells of the function and 0.7%
of the cell area. In the run of this layout the farthest cell of the function was 27.10 um from a cluster
after placement and 26.83 um in the final layout, and no spare was more than 4.4 um from its cluster's
centre.

Placement
~~~~~~~~~

The clusters are inserted after global placement and scan stitching, so that no spare flop is on a chain.
Each cluster is set down as two rows of cells centred on its site, and the detailed placement of the
placement stage legalizes it with the design. The spares are then fixed (FIRM), so that every later
legalization works around them. The Vt swap does not touch them, since they are RVT already, and fill
only takes the gaps.

- Legalization keeps other cells out of a placement region, so the clusters whose sites lie in the link
  strip region join its group. Left out, they were pushed into the pair channels below, and the cells at
  the north edge ended up 32.9 um from a cluster.
- The tree builder keeps its cells clear of fixed cells. With the clusters fixed, the core tree took a level
  more than 1.1's (seven to eight buffers). The clock stage therefore releases the spares for the build and
  puts them back, fixed, before it legalizes, because the builder's own legalization moves a few of them
  (7 cells by 0.27 um in our run).

Metal revision ties
~~~~~~~~~~~~~~~~~~~

Each of the eight metal revision bits has a tie-high and a tie-low cell
(``u_config.u_metal_revision.g_bit[*].u_high`` and ``.u_low``), which synthesis keeps. After global placement
each pair is placed side by side in a free span at the cell that reads its bit in the configuration read
mux, and fixed before legalization. Both cells and their nets are ``dont_touch``. In our run the pairs lie
near (45, 68) um, within 0.7 um of the cells they feed.

Cell figures
~~~~~~~~~~~~

The stage reports and ``scripts/vt_mix`` give the spares apart from the cells of the function. The RVT share
and the Vt swap count the function's cells only, so the 720 RVT spares do not help the share.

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
  ``scan_out``, core chains that differ by more than one flop, or a scan flop other than a spare on no chain,
- a count of spare clusters other than 36, a cluster without the whole mix, a spare that is not RVT, a spare
  input not tied to a tie cell of its own cluster, a spare output that drives anything, or a spare more than
  6 um from its cluster's centre,
- a cell of the function more than 30 um (x plus y) from the centre of a full cluster,
- a metal revision pair whose cells do not abut in one row, or that lies more than 10 um from the cell that
  it feeds.

``make check-final-floorplan`` runs the same check on the final DEF, and there it also fails on any spare or
revision tie cell that is not where the placed DEF has it.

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
   * - the first spare cluster taken out
     - ``FAIL 35 spare clusters, 36 expected``
