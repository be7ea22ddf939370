Sign-off DRC over the 1.1 ECO layout
====================================

Sign-off's DRC on this kit runs the deck on 68 of the die's 336 windows, a sample that the run's seed
draws. We ran ``signoff run signoff/arlb_path_mask.toml --only drc --seed N`` for seeds 1 to 40, each in
``build/signoff/pm_drc_seedN``, four at a time with two or three threads each (``make -j4 path-mask-drc``, whose
default seed list is these forty). The layout is the 1.1 ECO DEF, md5 ``c03d7e5c8ac966c5863e69a58d0ba2e2``.

Result
------

Every seed passed. No run found a judged rule violation. Each run reported between 54,151 and 57,933
markers in 13 to 17 rules that stock blocks break too, which sign-off does not judge, and each checked that
no wire, via, pin or cell of the database is missing from the GDS. A run took 445 to 1,232 s.

``scripts/drc_windows`` counts the distinct windows from the window GDS files of the runs. The forty seeds
checked 291 of the 336 windows (87%). The remaining 45 windows were not checked by the deck in any run,
and where they lie on the die was not worked out. The whole sign-off run of 1.1 drew one window that no
seed drew, which makes 292 with it, but that folder is emptied by the next whole run and is not counted
above. The forty-seed limit was reached before every window was covered.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Distinct windows
   * - 1
     - 68
   * - 1 to 4
     - 181
   * - 1 to 10
     - 230
   * - 1 to 20
     - 261
   * - 1 to 30
     - 278
   * - 1 to 40
     - 291

New windows grew slowly after about twenty seeds (one or two a seed), which suggests that the draw favours
some windows over others. The earlier record of 177 windows (the whole run and seeds 2 to 4) is replaced
by this one.

.. code-block:: text

   signoff run signoff/arlb_path_mask.toml --only drc --seed 40 -j 3 --out build/signoff/pm_drc_seed40
   PASS  drc          3 of 3 items passed
           note: the deck ran on 68 of the die's 336 windows; --seed draws others
   drc_windows: build/signoff/pm_drc_seed40: 68 windows, 291 distinct so far
   drc_windows: 291 of 336 windows checked (87%)
