DRC windows of 1.3 and 1.3.1
============================

Sign-off's DRC on this kit runs the deck on 68 of the die's 336 windows (a grid of 21 by 16 windows of
9.85 by 9.97 um), a sample that the run's seed draws. We ran ``signoff run --only drc --seed N`` for seeds 1
to 10 on each layout (``make drc-windows`` for 1.3 at DEF md5 ``ddca9156...``, ``make sweep-interval-drc``
for 1.3.1 at DEF md5 ``20710f31...``), two to four at a time with three threads each, beside the recorded
``make signoff``. Each run took 780 to 1,010 s. Every run passed with no judged violation. A seed draws the
same windows on both layouts, since the die is the same.

The forty seeds that the plan asks for were not reached on either layout: the remaining thirty would take
about five hours a layout at this rate. A first set of four 1.3 runs was lost when the seed rule, which then
depended on a phony target, started every finished seed again and emptied its folder. The rule now depends
on the layout files.

.. list-table::
   :header-rows: 1

   * - Windows checked
     - 1.3
     - 1.3.1
   * - seeds 1 to 10
     - 221 of 336
     - 221 of 336
   * - with the draw of the recorded whole run
     - 225 of 336 (67%)
     - 225 of 336 (67%)

``scripts/drc_windows`` read the window files of the recorded whole runs from copies, since the next whole
run empties those folders.

On 1.3.1 the boxes of the ten changed nets (``eco_changed_wires.txt`` of the ECO stage) lie in checked
windows, which seeds 1 to 6 alone already cover:

.. code-block:: text

   drc_windows: _027291_ lies in 4 checked windows
   drc_windows: _028060_ lies in 4 checked windows
   drc_windows: eco_si_in_reset lies in 3 checked windows
   drc_windows: eco_si_reset_value_2 lies in 4 checked windows
   drc_windows: eco_si_reset_value_3 lies in 4 checked windows
   drc_windows: net4281 lies in 4 checked windows
   drc_windows: spare_band0_low lies in 1 checked windows
   drc_windows: spare_band1_low lies in 1 checked windows
   drc_windows: u_config.u_metal_revision.g_bit[0].high lies in 1 checked windows
   drc_windows: u_config.u_metal_revision.g_bit[0].low lies in 1 checked windows

Where the unchecked windows lie
-------------------------------

The map gives one character a window, north row first (x checked, . unchecked), for seeds 1 to 10 and the
recorded run's draw, the same on both layouts. The 111 unchecked windows lie almost all over the macros:
the north and south path bank rows (rows 0 to 4 and 11 to 15, columns 3 to 16) and the east sequence column
(column 19). The band between the bank rows, the intake strip and the output strip are nearly all checked.
The sampler draws windows that hold only a macro's LEF pins less often, as on 1.1.

.. code-block:: text

   # one character a window, north row first: x checked, . unchecked
   xxx.x.x.xx.xxxx.xxxxx
   .xx.xx...x.xxxx.xxxxx
   xxx..x...........xxxx
   xx..x....x...xx..xxxx
   xx.......x.......xx.x
   xxxxx.xxxxxx.xxxxxx.x
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxx.x
   xxxxxxxxxx.xxxxxxxx.x
   xxxxxxxxxxxx.xxxx.x..
   xxxxxx..xx.xxxxxxxxxx
   xxx.x....x.......xx.x
   xxx.xx...x...xx..xxxx
   xx..x....x...x...xxxx
   xxx.x.........x..xx.x

The list of unchecked windows with their coordinates is printed by ``scripts/drc_windows`` (for example
``unchecked window column 3 row 15, x 29.55 to 39.39, y 149.60 to 159.57 um``).
