Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - placement, repair_design only
     - placement
     - -94.4
     - -1,528.6
     - +13.5
     - not run
     - not run
     - 9,964
   * - placement, with setup repair
     - placement
     - -24.2
     - -89.2
     - +13.5
     - not run
     - not run
     - 9,958
   * - placement, current settings
     - placement
     - +7.2
     - 0
     - +13.2
     - not run
     - not run
     - 9,857
   * - first route
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 72
     - not read

The first placed runs missed the clock inside the sequence unit (about 30 gate levels from the stage-3
result flags into the queue counters). Setup repair after placement took the worst slack to -24.2 ps, and
the current settings reach +7.2 ps with ideal clocks.

Detailed routing ends with 72 router violations, all at the register-file pin edges, whose pins stand
0.144 um apart. Placing the macros with their own placement command fixed pins without access points, and a
half-track shift of the macros took the count from 1,161 to 68. This is still open.

``placed.png`` is the placed layout of the current settings.
