Path mask ECO (release 1.1)
===========================

The ECO adds ``PATH_MASK`` to the released 1.0 layout as an explicit netlist change (``make path_mask``,
scripts in ``eco/path_mask/``). This record gives the runs that decided something. Figures are from the
ECO's own reports (``build/eco/path_mask/layout/reports/``) and from the sign-off runs named below.

Release 1.1 is commit 1362aab. ``make signoff`` from clean clones of it rebuilt the released 1.0 DEF and
the ECO DEF recorded here (md5 ``c03d7e5c8ac966c5863e69a58d0ba2e2``) and gave SIGNOFF PASS for both, with
``--record`` and with the release bars (``signoff/release1_1_record.txt``, ``signoff/release1_1_release.txt``).

Netlist change
--------------

The read-data nets were found by function on the 1.0 final netlist (``eco/path_mask/locate.py``). Each is
the output of the buffer or gate that feeds bit ``32 + i`` of all sixteen pair-queue slots, and follows the
head entry's bit for a route descriptor and is zero for a read of ``0x0000C``::

    0 _051408_ true _090312_/Y 1
    1 net3263 true rebuffer3263/Y 1
    2 net3077 true rebuffer3077/Y 1
    3 net3093 true rebuffer3093/Y 1
    4 net3094 true rebuffer3094/Y 1
    5 net3078 true remap8986/Y 1

The script cut 23 nets of 1.0 (``pm_cuts.txt``): the D pins of the twelve candidate valid registers, of
both sequence request registers and of lane 0's three status registers, and the drivers of the six
read-data nets. It added 75 cells: 6 ``SDFHx1`` mask registers and 69 gates named ``eco_pm_*`` (13
``AND2x2``, 16 ``INVx1``, 14 ``OA21x2``, 7 ``AO22x1``, 6 ``AO21x1``, 4 ``OR3x1``, 3 ``AND5x1``, 2
``AND4x1`` and one each of ``NAND2x1``, ``NOR2x1``, ``OR2x2`` and ``XOR2x1``), all RVT. The mask
registers joined chains 0, 2, 4, 6, 9 and 11, the six chains of 799 flops, after the chain flop nearest
to each.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``6_final``)
     - ECO
   * - cells added, moved, removed, resized (sign-off frozen check)
     - not applicable
     - 75, 0, 0, 0
   * - nets routed again (sign-off frozen check; the ECO's own count is 143)
     - not applicable
     - 162
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - setup WNS at SS, flow extraction
     - +23.5 ps
     - +22.8 ps
   * - hold WNS at FF, flow extraction
     - +7.2 ps
     - +7.2 ps
   * - setup and hold at sign-off (both modes, all corners)
     - +30.7 ps, +9.1 ps
     - +30.7 ps, +9.1 ps
   * - worst setup at SS, sequence request registers
     - +122.0 ps
     - +31.4 ps
   * - worst setup at SS, candidate valid registers
     - +225.3 ps
     - +146.9 ps
   * - worst setup at SS, read-data slot bits ``[37:32]``
     - +163.6 ps
     - +68.1 ps
   * - worst hold at FF, new and cut endpoints
     - not applicable
     - +10.3 ps (a read-data slot bit)
   * - RVT share
     - 70.1%
     - 70.1% (43,815 of 62,467)
   * - core chains
     - 799 or 800 flops, 7 inverted
     - 799 or 800 flops, chain 13 inverted

The slacks of the touched endpoints come from a timing session on the ECO layout with sign-off's SS and
FF parasitics. The mask adds an OA21 to each candidate valid bit and an OR and OA21 behind them to the
sequence request, which took 91 ps of the request's 122 ps. No endpoint missed, so the repair step found
nothing to do.

Runs
----

- A first trial named each new gate and its output net alike. Sign-off's netlist reader refused it
  ("Cannot add cell ``eco_pm_address`` because a signal with the same name was already created"), so the
  frozen check could not run. Output nets now end in ``_out``.
- The frozen check then passed ports, pins, pin order, outline, placement and clock tree with the six new
  registers as the only clock tree change. ``FILLER*`` in ``except`` matched nothing, because fill is not
  counted, and was taken out.
- The first whole sign-off run failed parasitics, power and ir, and passed the other 26 checks
  (``signoff/pm_whole1_instance_names.txt``). The mask registers had been created under the name that
  synthesis prints, ``u_config.path_mask[2]$_DFFE_PP_``, where the database keeps register names with
  escaped brackets. The parasitics written for them then named pins that the netlist lacked::

    FAIL  parasitics   0 of 3 items passed, 258 s
          fail SS: 25 of 64534 loaded nets have no or partial parasitics (unrouted or open?): _000236_, ...
    ERROR power        0 of 1 items passed, 1016 s
          error run: the parasitics do not fit the layout (instance u_config.path_mask\[2\]$_DFFE_PP_:SI not found)

  With the escaped names, ``--only parasitics,power,ir,frozen`` passed (84.7 mW).
- ``make path_mask`` run twice does nothing the second time. With its copy and ECO stamps removed it
  copies and patches the tree afresh and reads the released database again: the ECO's DEF was the same,
  byte for byte (md5 ``f2b65069f7dd248e496db0b9b0defdfb`` before the name fix). After the fix, the ECO
  built by ``.ci/run`` in a clean clone of 7d681dc with an empty HOME gave the same DEF as the recorded run
  (md5 ``c03d7e5c8ac966c5863e69a58d0ba2e2``), on the released 1.0 DEF (md5
  ``b11be727851bba1be41feda8e3d38af2``). That CI run passed in 17.7 minutes, with three DRC runs beside it.
- A copy of the ECO configuration whose frozen start is the router's database failed the frozen check
  (``incompatible database schema revision 0.139 > 0.129``), which is why the start is the released DEF.
- A copy of the patched design description with a thirteenth bench run failed the design check
  (``bench/runs: 13 runs (at most 12)``).

DRC windows
-----------

Sign-off's DRC on this kit runs the deck on a sample of 68 of the die's 336 windows, drawn by seed. The
whole run and three further seeds (``make path-mask-drc``, ``--only drc --seed N``) found no violation
outside the 16 or 17 rules that stock blocks break too. ``scripts/drc_windows`` counts the distinct windows
from the window layouts that each run kept::

    drc_windows: build/signoff/arlb_path_mask: 68 windows, 68 distinct so far
    drc_windows: build/signoff/pm_drc_seed2: 68 windows, 121 distinct so far
    drc_windows: build/signoff/pm_drc_seed3: 68 windows, 151 distinct so far
    drc_windows: build/signoff/pm_drc_seed4: 68 windows, 177 distinct so far
    drc_windows: 177 of 336 windows checked (53%)

The other 159 windows were not checked by the deck. The sample is drawn without regard to the ECO, so the
windows around the new cells were checked only where the draw fell on them. The sign-off routing check and
the router's own check cover every net.

Forty seeds later checked 291 of the 336 windows with no judged violation (``runs/path_mask_drc.rst``).

Second mutant draw
------------------

The sign-off draw on the patched RTL caught 28 of 30 and 19 of 20, with the three survivors of 1.0 at the
same sites, and no mutant in the mask logic. A second draw for review (``signoff run
signoff/arlb_path_mask.toml --only mutants --seed 2``) missed the bar for all logic::

    FAIL  mutants      1 of 2 items passed, 372 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
          pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Its survivors, none in the mask logic:

- ``arlb_forward.sv:15``: ``pending[i].group == group`` stuck at 0 in lane 0, so lane 0 forwards nothing;
- ``arlb_forward.sv:32``: a path constant inverted in lane 0's forwarding;
- ``arlb_sync.sv:12``: the first stage of the acknowledgment FIFO's read pointer synchronizer stuck at 0;
- ``arlb_seq.sv:413``: ``p1_valid`` stuck at 0 as the load condition of bank 3's ``p2_distance_high_zero``;
- ``arlb_seq.sv:521``: bank 7's ``given[1]`` stuck at 0 into ``p3_given``;
- ``arlb_intake.sv:173``: a bit of the ready threshold ``DEPTH - 2`` inverted;
- ``arlb_seq.sv:378``: bank 6's ``p1_wake`` inverted (control).

The first means that no bench run depended on lane 0 taking a pending write from the forwarding path, which
the visibility rule needs. The bench has since got a test for each survivor, and the same draw now catches
29 of 30, with the synchronizer bit the one survivor (``runs/mutant_draws.rst``).
