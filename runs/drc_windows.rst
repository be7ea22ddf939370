DRC windows of 1.3 and 1.3.1
============================

Sign-off's DRC on this kit runs the deck on 68 of the die's 336 windows (a grid of 21 by 16 windows of
9.85 by 9.97 um), a sample that the run's seed draws. ``signoff run --only drc --seed N`` ran for the
forty seeds 1 to 40 on each layout: 1.3 at DEF md5 ``ddca9156...`` (``make drc-windows``) and 1.3.1 at
DEF md5 ``20710f31...`` (``make sweep-interval-drc``), with three threads each. Every run passed with no
judged violation; each run's stock deck also left 56,000 to 60,000 markers of rules that sign-off does not
judge. A seed draws the same windows on both layouts, since the die is the same.

Seeds 1 to 10 ran beside the recorded ``make signoff`` of c67af77, 780 to 1,010 s each. Their run folders
were not kept. Their map, as ``scripts/drc_windows --map`` wrote it then with the draw of the recorded
whole run, is ``drc_windows_seeds1_10.txt``, and the maps below read it again through ``DRC_PRIOR``
(``scripts/drc_windows --prior``, which fails on a map of another grid or with a character other than x
and .; seen failing on a short row, a missing row and a wrong character). Seeds 11 to 40 ran on the layouts
rebuilt at a9a750c, two to five at a time beside the release run and CI, 809 to 1,562 s each. A first set
of four 1.3 runs was lost when the seed rule, which then depended on a phony target, started every
finished seed again and emptied its folder; the rule now depends on the layout files.

.. list-table::
   :header-rows: 1

   * - Windows checked
     - 1.3
     - 1.3.1
   * - seeds 1 to 10 with the draw of the recorded whole run (earlier map)
     - 225 of 336 (67%)
     - 225 of 336 (67%)
   * - seeds 11 to 40
     - 264 of 336
     - 264 of 336
   * - all forty seeds and the recorded and release whole runs' draws
     - 269 of 336 (80%)
     - 269 of 336 (80%)

The release run's whole-run draw (read from a copy of its folder, since a later whole run empties it)
added no window to seeds 11 to 40, and the earlier map added five. On the 1.1 layout, in the same
outline, forty seeds reached 291 windows; why this layout's draws reach fewer was not looked into. The
commands were:

.. code-block:: text

   make drc-windows DRC_SEEDS="11 12 ... 40" DRC_MORE=<copy of the 1.3 release run's drc folder> \
     DRC_PRIOR=runs/drc_windows_seeds1_10.txt
   make sweep-interval-drc DRC_SEEDS="11 12 ... 40" SI_DRC_MORE=<copy of the 1.3.1 release run's drc folder> \
     DRC_PRIOR=runs/drc_windows_seeds1_10.txt

On 1.3.1 every box of the ten changed nets (``eco_changed_wires.txt`` of the ECO stage) lies in checked
windows, with seeds 11 to 40 alone as with seeds 1 to 6 alone before:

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

The map gives one character a window, north row first (x checked, . unchecked), for all forty seeds and
both whole-run draws; the two layouts gave the same map. The 67 unchecked windows lie inside the path bank
rows: the south row (rows 0 to 3 from the south edge) and the north row (rows 11 to 13), mostly in columns
3, 6 to 8, 10 to 12 and 14 to 16, over the bodies of the banks, which sign-off takes as their LEF pins
only. Columns 4, 9 and 13 there are checked, and column 5 but for row 3. The band between the rows (rows 4
to 10) is checked whole, and rows 14 and 15 at the north edge but for one window each (columns 15 and 5);
the one other unchecked window is the south end of the east sequence column (column 19, row 0).

.. code-block:: text

   # one character a window, north row first: x checked, . unchecked
   xxxxx.xxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxx.xxxxx
   xxx.xx...x...x...xxxx
   xxx.xx..xx...xx..xxxx
   xxx.xx...x...x...xxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxxxxxxxxxxxxxxxxxxxx
   xxx.x....x...xx..xxxx
   xxx.xx...x...xx..xxxx
   xxx.xx..xx...xx..xxxx
   xxx.xx...x...xx..xx.x

``scripts/drc_windows`` prints the list of unchecked windows with their coordinates (for example
``unchecked window column 3 row 0, x 29.55 to 39.39, y 0.00 to 9.97 um``).
