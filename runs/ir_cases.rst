IR drop with the sequence banks at full rate
============================================

The bump request of 32 um rested on a scaling from one measured case and on the argument that the workload
does not hold the sequence banks at their highest load. These two runs measure the drop at that load.

Configuration
-------------

``signoff/ir_cases.py`` writes each case from ``signoff/arlb.toml``, changing only the added power of
``fakeregfile_128x64`` and, for the second case, the bump sites (``make ir-cases``). The sign-off
configuration adds macro power to every instance of a macro kind, so the highest reachable load of the
specification (two banks at full rate, a third at 86%, five at 3 mW, 31.6 mW in all) cannot be placed bank
by bank. Every bank is taken at full rate instead. Each bank gets 4.403 mW on top of its workload power (5.8
mW less the workload's lowest bank, 1.397 mW), so each draws at least 5.8 mW, and the eight draw 48.3 mW
against the 31.6 mW that can be reached. This case bounds the reachable one from above.

Both runs are ``signoff run --only ir`` on the layout of the whole sign-off run in ``runs/signoff/``, with
the workload activity of that layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Bump sites (VDD, VSS)
     - VDD drop
     - VSS drop
     - Verdict
   * - workload, 32 um (sign-off run)
     - 30, 24
     - 1.19%, 8.33 mV at ``clkbuf_leaf_99_clk_core`` (199.3, 46.2)
     - 0.71%, 4.99 mV
     - pass
   * - every bank at full rate, 32 um
     - 30, 24
     - 1.67%, 11.7 mV at ``u_seq.g_bank[5]`` (193.5, 53.8)
     - 1.05%, 7.37 mV at ``u_seq.g_bank[5]`` (193.5, 53.4)
     - pass
   * - every bank at full rate, 50 um
     - 12, 12
     - 2.06%, 14.4 mV at ``u_seq.g_bank[5]`` (193.5, 53.8)
     - 3.14%, 22 mV at ``u_seq.g_bank[4]`` (193.5, 17.7)
     - fail

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 558 s
           fail drop/VSS: 3.1397 % (at most 3), 22 mV at u_seq.g_bank[4].u_ram.u_macro (193.46, 17.664)

Reading
-------

At 32 um the bound leaves 1.3 points of the 3% limit. At 50 um the VSS drop at the foot of the east sequence
column exceeds the limit under the bound. At that pitch the lowest row of VSS bump sites stands at y = 50 um,
so the drop peaks at bank 4, whose worst point (17.7 um up) is fed from 32 um away. Whether the reachable
load, 16.7 mW lighter, would pass at 50 um was not measured, since the configuration cannot give it bank by
bank. We therefore keep the request at 32 um.

Release 1.1
-----------

At 1362aab, ``make path-mask-ir-cases`` repeated both cases on the 1.1 ECO layout (DEF md5
``c03d7e5c8ac966c5863e69a58d0ba2e2``) with ``signoff/arlb_path_mask.toml``. The lowest sequence bank of the
1.1 whole run draws 1.469 mW in its workload power report, so each bank gets 4.331 mW on top and every bank
again draws at least 5.8 mW. The layout, grid and bump sites are those of 1.0, and the results stay within
0.1 point of the 1.0 figures above.

.. list-table::
   :header-rows: 1

   * - Case
     - Bump sites (VDD, VSS)
     - VDD drop
     - VSS drop
     - Verdict
   * - workload, 32 um (1.1 sign-off run)
     - 30, 24
     - 1.15%, 8.04 mV at ``clkbuf_leaf_99_clk_core`` (199.3, 46.2)
     - 0.72%, 5.02 mV
     - pass
   * - every bank at full rate, 32 um
     - 30, 24
     - 1.60%, 11.2 mV at ``u_seq.g_bank[5]`` (193.5, 53.8)
     - 1.00%, 7.01 mV at ``u_seq.g_bank[4]`` (193.5, 17.7)
     - pass
   * - every bank at full rate, 50 um
     - 12, 12
     - 1.98%, 13.9 mV at ``u_seq.g_bank[5]`` (193.5, 53.8)
     - 3.13%, 21.9 mV at ``u_seq.g_bank[4]`` (193.5, 17.7)
     - fail

.. code-block:: text

   signoff run build/signoff_cases/arlb_path_mask_full32.toml --only ir -j 3 --out build/signoff/pm_ir_full32
   PASS  ir           2 of 2 items passed, 660 s
   signoff run build/signoff_cases/arlb_path_mask_full50.toml --only ir -j 3 --out build/signoff/pm_ir_full50
   FAIL  ir           1 of 2 items passed, 644 s
           fail drop/VSS: 3.1314 % (at most 3), 21.9 mV at u_seq.g_bank[4].u_ram.u_macro (193.46, 17.664)

The requested 32 um pitch passes on 1.1 with 1.4 points left on VDD, and the 50 um comparison fails at the
same bank as on 1.0. The bump request stays at 32 um.

Release 1.2
-----------

``make ir-cases`` on the 1.2 layout (DEF md5 ``cf6f034250101b9c12e5693465d8bc52``) at 1.10 GHz. A sequence
bank at full rate draws 5.8 mW x 0.952 / 0.909 = 6.07 mW, since the energy of an access does not change with
the clock. The lowest sequence bank of the 1.2 whole run draws 1.534 mW in its workload power report, so
each bank gets 4.541 mW on top. The grid and the bump sites are those of 1.1, and the sign-off configuration
counts every SRAM at 3.14 mW or more.

.. list-table::
   :header-rows: 1

   * - Case
     - Bump sites (VDD, VSS)
     - VDD drop
     - VSS drop
     - Verdict
   * - workload, 32 um (1.2 sign-off run, 87.6 mW)
     - 30, 24
     - 1.34%, 9.35 mV at ``clkbuf_leaf_71_clk_core`` (199.4, 58.1)
     - 0.87%, 6.08 mV
     - pass
   * - every bank at full rate, 32 um
     - 30, 24
     - 1.80%, 12.6 mV at ``clkbuf_leaf_71_clk_core`` (199.4, 58.1)
     - 1.05%, 7.36 mV at ``u_seq.g_bank[4]`` (193.5, 17.7)
     - pass
   * - every bank at full rate, 50 um
     - 12, 12
     - 2.18%, 15.2 mV at ``clkbuf_leaf_71_clk_core`` (199.4, 58.1)
     - 3.28%, 22.9 mV at ``u_seq.g_bank[4]`` (193.5, 17.7)
     - fail

.. code-block:: text

   signoff run build/signoff_cases/arlb_full32.toml --only ir -j 3 --out build/signoff/ir_full32
   PASS  ir           2 of 2 items passed, 1240 s
   signoff run build/signoff_cases/arlb_full50.toml --only ir -j 3 --out build/signoff/ir_full50
   FAIL  ir           1 of 2 items passed

The 1.1 bump sites hold the block at 1.10 GHz with 1.2 points of margin on the bound. The 50 um case fails as
before, so the 32 um request stands unchanged.

Release 1.3
-----------

``make ir-cases`` on the 1.3 layout (DEF md5 ``ddca915669348ff97391d3eba66d631b``) at 4c458fe, with the same
bump sites as for 1.2 written by ``signoff/ir_cases.py``. The lowest sequence bank of the 1.3 whole run (the
release run of a9a750c, ``power/instances.tsv``) draws 1.534 mW, as on 1.2, so ``SEQ_BANK_LOWEST_MW`` keeps
its value. The spare cells are tied and switch nothing.

.. list-table::
   :header-rows: 1

   * - Case
     - VDD drop
     - VSS drop
     - Verdict
   * - workload, 32 um (1.3 release run, 87.5 mW)
     - 1.29%, 9.04 mV at ``_062334_`` (199.5, 48.3)
     - 0.91%, 6.36 mV at ``_071085_`` (199.5, 16.2)
     - pass
   * - every bank at full rate, 32 um
     - 1.76%, 12.3 mV at ``clkbuf_leaf_75_clk_core`` (199.4, 16.5)
     - 1.15%, 8.03 mV at ``_071085_`` (199.5, 16.2)
     - pass
   * - every bank at full rate, 50 um
     - 2.13%, 14.9 mV at ``_062334_`` (199.5, 48.3)
     - 3.47%, 24.3 mV at ``_071085_`` (199.5, 16.2)
     - fail

.. code-block:: text

   signoff run build/signoff_cases/arlb_full32.toml --only ir -j 3 --out build/signoff/ir_full32
   PASS  ir           2 of 2 items passed, 1130 s
   signoff run build/signoff_cases/arlb_full50.toml --only ir -j 3 --out build/signoff/ir_full50
   FAIL  ir           1 of 2 items passed, 1147 s

At the requested 32 um sites 1.3 holds the bound at full rate with 1.2 points of margin, as 1.2 did. The
50 um case fails as before (VSS 3.47% against 3.28% on 1.2), so the 32 um request stands unchanged.
