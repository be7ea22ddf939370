Release 1.3: spare cells in the base
====================================

The spare clusters and the metal revision tie pairs were added to the flow at a75c401 (the ``REVISION``
register), and ``make gds`` was run with and without them on the same netlist. The figures come from the
flow's own reports and ``make check-clock``. The floorplan notes (section Spare cells) give the clusters
and their sites.

First run
---------

All 36 clusters were placed and none moved after placement, but the two westernmost clusters of the link
strip were pushed out of it into the pair channels below:

.. code-block:: text

   spares: link       182.16 x  15.43 um, 1 x 5 sites, farthest point 25.93 um
   FAIL every one of 59895 cells within 30 um of a full spare cluster (farthest 32.87 um, load_slew7236)

Legalization keeps other cells out of a placement region, and the link strip is one. The clusters whose
sites lie in a region now join its group, and the farthest cell came to 27.10 um after placement.

Clock tree
----------

With the spares in place, ``make check-clock`` put the ``clk_core`` port registers 12.4 ps late against 1.1
at SS, where the base had them 6.1 ps late. Nearly all of the move was at the ``desc_*`` capture
registers in the intake strip:

.. list-table:: Mean arrival at SS, routed, by the clock script
   :header-rows: 1

   * - Registers
     - Base (ps)
     - Spares fixed (ps)
     - Change (ps)
   * - intake port registers (1,012)
     - 238.3
     - 246.5
     - +8.2
   * - other ``clk_core`` port registers (341), by unit and strip
     - 244.7 to 247.6
     - 244.8 to 248.6
     - -1.4 to +2.8
   * - all ``clk_core`` flops
     - 245.8
     - 246.6
     - +0.8

The tree builder's log showed two causes.

- The builder keeps its cells clear of fixed cells. With the spares fixed, the core tree took path depth
  7 to 8 against the base's 6 to 7. Built on the same placed database with the spares released, it came out
  at 6 to 7 again. The clock stage now releases the spares for the build and puts them back, fixed, before
  it legalizes, because the builder's own legalization had moved 7 of them by 0.27 um.
- The tree's upper split is not stable. Legalizing the spares with the design moved 561 of the 13,471
  flops, by at most 1.08 um. Built with the spares deleted from that placed database, the tree still put
  the intake registers 9.7 ps after the mean of all flops, against 5.1 ps on the base placement (after
  tree synthesis, with parasitics estimated from placement). In the routed layout with the spares released,
  the intake branch hangs from a level-2 buffer at (57, 86) um instead of (10, 100) um.

The core tree comes out 8 to 10 ps past its aim after tree synthesis, with or without the spares (255.6 ps
on the base and 253.2 ps with them, against 245.1 ps), so the root delay cannot take the move back. The base met the 10 ps window only because its
intake branch happened to be early.

.. list-table:: Final layouts
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router violations
     - Port registers SS / FF against 1.1 (ps)
   * - base, no spares
     - +21.3
     - +9.5
     - 1 edge
     - 0
     - +6.1 / +8.0
   * - spares fixed through the tree
     - +19.9
     - +9.8
     - 0
     - 0
     - +12.4 / not run
   * - spares released for the tree (flow)
     - +20.2
     - +8.4
     - 0
     - 0
     - +10.9 / +8.5
   * - the same with a reach of 26 um (40 clusters)
     - +15.2
     - +7.4
     - 2 edges
     - 0
     - +6.4 / +4.6

The flow with the spares released failed ``make check-clock`` at SS by 0.9 ps. The 40-cluster run passes,
but only because of where its tree happened to split, so it was not taken.

Tree settings
-------------

The tree had to come out earlier, so that the root delay could set the arrival again. We tried the tree
builder's settings that bear on its depth and drive, each on the same netlist and placement, with the full
flow to the routed layout (df46deb holds the one taken).

.. list-table:: Core tree after tree synthesis, and the routed port registers against 1.1
   :header-rows: 1

   * - Setting (spares released)
     - Path depth
     - Mean after the tree (ps)
     - Port registers SS / FF (ps)
     - Setup SS (ps)
   * - 45 ps slew aim, BUFx12f and BUFx16f (as above)
     - 6 to 7
     - 253.2
     - +10.9 / +8.5
     - +20.2
   * - 40 ps slew aim
     - 6 to 8
     - not kept (latency 259.0 to 284.6)
     - +11.7 / not run
     - not read
   * - 50 ps slew aim
     - 6 to 7
     - 257.7
     - +12.9 / not run
     - not read
   * - 55 ps slew aim
     - 6 to 7
     - 251.6
     - +10.1 / not run
     - not read
   * - sink clusters of at most 40
     - 6 to 7
     - not kept (latency 249.8 to 282.9)
     - +12.9 / not run
     - not read
   * - BUFx24 root and upper levels, 45 ps slew aim
     - 6 to 7
     - not kept (latency 255.3 to 296.2)
     - the route check stopped on -0.7 ps of hold
     - not read
   * - inverters beside the buffers
     - 6 to 7
     - 253.2 (inverters not used)
     - +10.9 / not run
     - not read
   * - inverters only
     - 9 to 13
     - 323.7 to 343.4 (range)
     - the stage stopped: a macro pin found no register leaf
     - none
   * - non-default rules on every level
     - 6 to 7
     - 253.2
     - +11.0 / not run
     - +16.5
   * - BUFx24 root and upper levels, 50 ps slew aim
     - 5 to 7
     - 253.0
     - +8.2 / +5.7
     - +8.2
   * - the same with non-default rules on every level
     - 5 to 7
     - 253.0
     - +8.9 / +6.6
     - +9.7

Only the BUFx24 root, with the looser aim, brought the intake branch in. Its paths are five to seven
buffers deep, the core skew at SS is 37.7 ps against 27 ps before (limit 60 ps), and setup in the flow's
extraction falls to +8.2 ps (sign-off: +19.6 ps at SS, hold +6.4 ps at FF, ``--only slack,electrical``).
The ``clk_link`` port registers read +3.9 ps at SS and +9.2 ps at FF, close to the window at FF. The mean
after the tree stays at 253 ps, so the root delay still cannot pull the tree earlier, and the margin to the
10 ps window rests on where the tree splits, as before. The same layout came out of runs at 4 and at 8
threads and of a clean clone (DEF md5 ``ddca915669348ff97391d3eba66d631b``).

What was checked
----------------

On the layout of the committed flow, ``make check-floorplan check-final-floorplan check-scan check-vt
equiv-layout check-faults`` pass, and so does the early sign-off run on the placed DEF. The final layout
has 63,640 cells of the function and 720 spares, with 67.1% RVT among the function's cells. The farthest
cell of the function is 26.83 um from a cluster, and every spare and revision tie cell stands where
placement put it. The whole sign-off was not run.
