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
   * - route with the pin-edge obstruction, SS only
     - detailed route
     - +20.7
     - 0
     - +13.1 (SS), -8.9 at FF in sign-off
     - 0
     - 0
     - 10,037
   * - route with SS and FF hold repair
     - final and GDS
     - +23.2
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 10,094
   * - final with scan port buffers
     - final and GDS
     - +20.0
     - 0
     - +9.4 (FF)
     - 1 edge, one track over adjusted capacity
     - 0
     - 10,108
   * - final with BUFx12f macro clock buffers (signed off at c1b11a4)
     - final and GDS
     - +20.7
     - 0
     - +6.8 (FF)
     - 1 edge, one track over adjusted capacity
     - 0
     - 10,067
   * - final at placement density 0.62 (release 1.0)
     - final and GDS
     - +23.5
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 10,292
   * - path mask ECO on the 1.0 layout (release 1.1, ``path_mask_eco.rst``)
     - final and GDS
     - +22.8
     - 0
     - +7.2 (FF)
     - incremental, no edge over capacity
     - 0
     - 10,300

   * - 1.2 first trial at 0.909 ns, 1.1 floorplan and flow (``release1_2_closure.rst``)
     - detailed route
     - +25.0
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 10,467
   * - 1.2 with link strip region, 45 ps slew aim, ``BUFx2`` link root delay
     - final and GDS
     - +21.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - not read
   * - 1.2 with fast tree buffers only
     - final and GDS
     - +15.0
     - 0
     - +8.0 (FF)
     - 1 edge, one track over
     - 0
     - not read
   * - 1.2 with ``BUFx6f`` link root delay (release 1.2 layout)
     - final and GDS
     - +18.5 (sign-off +24.1)
     - 0
     - +6.5 (FF; sign-off +6.8)
     - 0
     - 0
     - 10,498
   * - 1.3 base with the ``REVISION`` register, no spares (``spare_cells.rst``)
     - final and GDS
     - +21.3
     - 0
     - +9.5 (FF)
     - 1 edge
     - 0
     - 10,460
   * - 1.3 with 36 spare clusters, released for the tree
     - final and GDS
     - +20.2
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 10,492
   * - 1.3 with the BUFx24 root and a 50 ps slew aim (release 1.3 layout)
     - final and GDS
     - +8.2 (sign-off +19.6)
     - 0
     - +8.8 (FF; sign-off +6.4)
     - 1 edge
     - 0
     - 10,435
   * - 1.3.1, metal change on the 1.3 layout (``release1_3.rst``)
     - final and GDS
     - +8.2 (sign-off +19.6)
     - 0
     - +8.8 (FF; sign-off +6.4)
     - 1.3's
     - 0
     - 10,435
   * - 1.4 RTL with 300 ps reset bounds from the mean arrival at SDC read, 50 ps slew aim
       (``release1_4.rst``)
     - route
     - -89.9 (the reset bound)
     - -711.8
     - +9.5 (FF)
     - not read
     - 0
     - not read
   * - 1.4 with the reset gate at the ready ports, 52 ps slew aim
     - final and GDS
     - +6.2 (sign-off +10.6); sign-off sdc failed the 909 ps limit on set_max_delay
     - 0
     - +7.5 (FF)
     - not read
     - 0
     - 10,651
   * - 1.4 with the ready flops cleared from ``rst_link_n``, flow-timed ready clear, 52 ps slew aim (release 1.4
       layout)
     - final and GDS
     - +14.2 (sign-off +15.3)
     - 0
     - +5.1 (FF; sign-off +5.1)
     - 0
     - 0
     - 10,598

The first placed runs missed the clock inside the sequence unit (about 30 gate levels from the stage-3
result flags into the queue counters). Setup repair after placement took the worst slack to -24.2 ps, and
later settings reached +7.2 ps with ideal clocks. With the frozen RTL and the final flow, placement reads
-20.4 ps (TNS -124.2 ps), within the -48 ps aimed at, and the tree's repair closes it (+9.9 ps).

Detailed routing of the first tree ended with 72 router violations, later 340, at the register-file pin
edges. The record ``route_closure.rst`` gives cause and fix: a V4 obstruction over every macro's pin edge
keeps the pins on M4, and the routes are clean since. Hold is repaired at SS and FF from the tree on, after
sign-off found -8.9 ps of hold at FF on the first clean route.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Record
   * - whole run, before the pin fix
     - 5_route with 340 router violations, no GDS
     - FAIL (bench runs, structure, grid, routing, hold at FF, no GDS)
     - ``signoff/whole1_route_first.txt``
   * - whole run
     - 6_final of the clean route with SS and FF hold repair
     - all checks passed but record (not yet written)
     - not committed; the next run repeats it
   * - whole run, recorded
     - 6_final with scan port buffers
     - SIGNOFF PASS
     - ``signoff/whole3_signoff_pass.txt``
   * - whole run, recorded, at c1b11a4
     - 6_final with BUFx12f macro clock buffers
     - SIGNOFF PASS
     - ``signoff/whole4_signoff_pass.txt``
   * - whole run at 7710e54
     - 6_final at placement density 0.62
     - every check passed but record (wire length 3.2% over the figure recorded at c1b11a4, since the
       layout changed); the recorded run below renewed the figures
     - ``signoff/whole5_density062.txt``
   * - ``make signoff`` with ``--record --release`` together, clean clone of cd78915
     - the same DEF
     - SIGNOFF ERROR before any check: a release compares with the record, which must be written in a run
       of its own. The record and the release then ran separately.
     - this row
   * - IR cases, every sequence bank at full rate
     - the same layout, bumps at 32 and 50 um
     - PASS at 32 um, FAIL at 50 um (VSS 3.14%)
     - ``ir_cases.rst``
   * - whole run, recorded, from a clean clone of cd78915
     - 6_final at placement density 0.62, the same DEF as above
     - SIGNOFF PASS
     - ``signoff/whole6_recorded.txt``, ``signoff.csv``
   * - ``make signoff`` with the release bars, from a clean clone of 38d1d7a (release 1.0, tag ``v1.0``)
     - the same DEF
     - SIGNOFF PASS, every own script passed
     - ``signoff/release1_0.txt``, ``handoff/``
   * - ECO function checks (lock, design, bench, coverage, mutants) on the patched copy
     - none
     - all passed; 28 of 30 and 19 of 20 mutants, the three 1.0 survivors
     - ``path_mask_eco.rst``
   * - ECO whole run, recorded
     - ECO layout with plainly named mask registers
     - FAIL (parasitics, power, ir); 26 checks passed
     - ``signoff/pm_whole1_instance_names.txt``
   * - ECO ``--only parasitics,power,ir,frozen``
     - ECO layout with escaped register names
     - all four passed
     - ``path_mask_eco.rst``
   * - ECO whole run, recorded, at a5fbd2e
     - the same ECO layout (DEF md5 ``c03d7e5c8ac9``)
     - SIGNOFF PASS, 29 checks
     - ``signoff/pm_whole2_recorded.txt``, ``signoff.csv``
   * - ``make signoff`` with ``--record``, from a clean clone of 1362aab (release 1.1, tag ``v1.1``)
     - 1.0 rebuilt to the released DEF, then the ECO DEF of the run above
     - SIGNOFF PASS for 1.0 and for the ECO, every own script passed, hand-off written
     - ``signoff/release1_1_record.txt``
   * - ``make signoff`` with the release bars for both, from a second clean clone of 1362aab
     - the same two DEFs
     - SIGNOFF PASS for 1.0 (28 checks) and for the ECO (29 checks, record within bounds), every own script
       passed, hand-off written; the same two DEFs, byte for byte
     - ``signoff/release1_1_release.txt``, ``handoff_1_1/``
   * - ECO ``--only mutants --seed 2``, a second draw for review
     - none
     - FAIL: 24 of 30 (80%, bar 85%), 19 of 20 in control; seven survivors in 1.0 logic
     - ``path_mask_eco.rst``
   * - ECO ``--only drc`` with seeds 2, 3 and 4
     - the same ECO layout
     - PASS each; with the whole run, the windows checked are listed in ``path_mask_eco.rst``
     - ``path_mask_eco.rst``

   * - 1.2 ``--only slack,electrical,clocks`` on the first layout with the settled trees
     - 6_final, DEF md5 ``cf6f0342...``
     - all three passed; setup +24.1 ps, hold +6.8 ps
     - ``release1_2_closure.rst``
   * - 1.2 whole run at e304f4c
     - the same DEF
     - every check passed but record, whose figures were still 1.1's
     - ``release1_2_closure.rst``
   * - 1.2 IR cases, every sequence bank at full rate at 1.10 GHz
     - the same layout, bumps at 32 and 50 um
     - PASS at 32 um (1.80%), FAIL at 50 um (VSS 3.28%)
     - ``ir_cases.rst``
   * - 1.2 ``make signoff`` with ``--record``, from a clean clone of 596ee84
     - the same DEF, rebuilt byte for byte
     - SIGNOFF PASS, every own script passed, hand-off written
     - ``signoff/release1_2_record.txt``, ``signoff.csv``, ``handoff_1_2/``
   * - 1.2 ``make signoff`` with the release bars, from a clean clone of 0082713 (release 1.2, tag ``v1.2``)
     - the same DEF
     - SIGNOFF PASS (28 checks, record within bounds), every own script passed, hand-off written
     - ``signoff/release1_2_release.txt``, ``handoff_1_2/``
   * - whole run of 1.3, working tree before the bench's inflight fix
     - 1.3 6_final, DEF md5 ``ddca9156...``
     - SIGNOFF PASS (record compared with 1.2's row)
     - ``signoff/whole13_first.txt``
   * - whole run of 1.3.1, working tree
     - 1.3.1 6_final on that layout, DEF md5 ``20710f31...``
     - SIGNOFF FAIL: record (no row for ``arlb_sweep_interval`` yet); frozen open on ``layer/M1``
     - ``signoff/whole131_first.txt``
   * - 1.3 and 1.3.1 ``make signoff`` with ``--record``, from a clean clone of c67af77
     - the same two DEFs
     - 1.3 SIGNOFF PASS (27 checks); 1.3.1 SIGNOFF OPEN (27 checks passed, frozen ``layer/M1`` open on a
       ``tool:`` row); every own script passed on both layouts; hand-off of 1.3.1 written; 112 minutes
     - ``signoff/release1_3_record.txt``, ``handoff_1_3_1/``
   * - 1.3 and 1.3.1 ``make signoff`` with the release bars, from a clean clone of a9a750c, then ``make
       sweep-interval-checks`` in the same clone
     - the same two DEFs
     - 1.3 SIGNOFF PASS (28 checks, record within bounds), every own script passed; 1.3.1 SIGNOFF FAIL on
       frozen ``layer/M1`` alone (28 checks passed), which stopped the run before its own scripts; those
       then passed; 2 hours 5 minutes
     - ``signoff/release1_3_release.txt``
   * - 1.4 ``--only slack`` on the layout with the reset gate at the ready ports
     - 6_final of that layout
     - slack passed (48 items, setup +10.6 ps); the whole set then failed sdc on the 909 ps limit of
       set_max_delay (1.529 and 4.969 ns)
     - ``release1_4.rst``
   * - 1.4 ``--only`` every check but bench, coverage, mutants, gate-level runs and DRC
     - 1.4 6_final, DEF md5 ``4978c342...``
     - all 21 passed
     - ``release1_4.rst``
   * - 1.4 ``--only design,bench,coverage,mutants,gatesim,goals``
     - the same DEF
     - all passed but goals, which needs the layout's figures that such a run does not make; 28 of 30 and 19 of
       20 mutants (survivor 15 since caught by a bench change)
     - ``release1_4.rst``
   * - 1.4 ``make signoff`` with ``--record``, from a clean clone of d661861
     - the same DEF, rebuilt byte for byte
     - SIGNOFF PASS (27 checks), every own script passed, hand-off written; 60.5 minutes
     - ``signoff/release1_4_record.txt``, ``signoff.csv``, ``handoff_1_4/``
   * - 1.4 ``--only drc`` with seeds 2 to 13
     - the same DEF
     - PASS each
     - ``release1_4.rst``

The macro clock pins first hung on buffers of the leaf buffers' size (BUFx4). A macro clock pin loads about
20 fF, so that buffer took 77 ps with an 84 ps slew, and the macros arrived up to 47 ps after the flops'
mean. Flops and macros together then spanned 60.0 ps at SS, the whole window. With BUFx12f they span
27.6 ps; setup at sign-off moved from +26.9 to +24.9 ps and hold at FF from +8.5 to +6.0 ps.

.. list-table::
   :header-rows: 1

   * - Macro clock buffer
     - Flops (ps)
     - Macros (ps)
     - Span of both (ps)
   * - BUFx4
     - 232.1 to 261.4
     - 242.9 to 292.1
     - 60.0
   * - BUFx12f
     - 233.4 to 261.0
     - 243.0 to 260.6
     - 27.6

``placed.png`` is the placed layout and ``routed.png`` the routed layout of release 1.0, drawn by ``make
picture routed-picture``. The routed picture shows the macros highlighted, the channels between them and the
M6 (horizontal) and M7 (vertical) signal wiring alone. ``routed_small.png`` is the same picture at a smaller
scale. Other records: ``route_closure.rst`` (router violations at the macro pin edges), ``route_overflow.rst``
(the global route overflow and the density fix), ``worst_paths.rst`` (worst paths by kind and the margin on
the SRAM views) and ``ir_cases.rst`` (the bump request). ``handoff/`` holds the manifest and the reports of
the release hand-off, copied from ``build/handoff/arlb/`` of the release run. ``handoff_1_1/`` holds the same for
release 1.1, from the release run of 1362aab, and ``handoff_1_2/`` for release 1.2. ``routed_1_2.png`` and
``routed_1_2_small.png`` are the routed 1.2 layout. ``fold.rst`` records the fold of 1.1 into the sources, and
``release1_2_closure.rst`` the runs that closed 1.2.
``routed_1_3_1.png`` and ``routed_1_3_1_small.png`` show the whole 1.3.1 die with the spare clusters, the
spares in use and the changed nets, and ``eco_1_3_1_wires.png`` the changed wiring alone, drawn by ``make
sweep-interval-picture`` from the DEF of md5 ``20710f31...``. ``spare_cells.rst`` records the spares and
the clock tree of 1.3, ``release1_3.rst`` the metal change, and ``handoff_1_3_1/`` holds the manifest and
reports of the 1.3.1 hand-off from the recorded run. ``drc_windows.rst`` records the DRC seed runs of both
layouts of 1.3 and 1.3.1 and where the unchecked windows lie, and ``drc_windows_seeds1_10.txt`` holds the map
of seeds 1 to 10, whose run folders were not kept. ``release1_4.rst`` records the two faults mended in 1.4,
the reset window, the clock tree and the sign-off of 1.4, whose hand-off manifest and reports are in
``handoff_1_4/``. ``routed_1_4.png`` and ``routed_1_4_small.png`` show the routed 1.4 layout (DEF md5
``4978c342...``), drawn by ``make routed-picture``. ``make sweep-interval-picture`` and the other 1.3.1
targets run at a9a750c.
