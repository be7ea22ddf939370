Releases 1.3 and 1.3.1: the metal change on the 1.3 base
=========================================================

Release 1.3 is the 1.2 block with the ``REVISION`` register and 36 spare clusters in its base
(``runs/spare_cells.rst`` records the spares and the clock tree). Release 1.3.1 is a metal-only change on
the routed 1.3 database: ``SWEEP_INTERVAL`` bits 2 and 3 load 1 in reset (268), and metal revision bit 0
moves to its tie-high cell. The figures come from ``make sweep_interval`` on the 1.3 layout of
c67af77 (1.3 DEF md5 ``ddca915669348ff97391d3eba66d631b``, 1.3.1 DEF md5
``20710f31798ae23808ff9bb8bb9d5591``) and from the whole sign-off runs of that commit.

The edit
--------

The stage finds its objects by query on the routed database. Each register bit's D pin is driven by an
AND2 of the reset leaf and the written bit, shared with other registers whose bit resets to 0. The register
now takes an OR2 of that net and the inverted reset, so that it loads 1 in reset. The revision bit's load
moves from the tie-low net to the tie-high net of its pair.

.. code-block:: text

   eco: bit 2 u_config.sweep_interval[2]$_DFFE_PP_ D _027291_ reset net4281
   eco: bit 3 u_config.sweep_interval[3]$_DFFE_PP_ D _028060_ reset net4281
   eco: spare spare_band1_inv_0 for u_config.sweep_interval[2]$_DFFE_PP_, 10.692 um away
   eco: spare spare_band1_or2_0 for u_config.sweep_interval[2]$_DFFE_PP_, 11.502 um away
   eco: spare spare_band0_or2_0 for u_config.sweep_interval[3]$_DFFE_PP_, 14.04 um away
   eco: 19 pin changes, 3 spares used

.. list-table:: Slack through the touched nets, ps (the stage's own timing, extracted 1.3 parasitics)
   :header-rows: 1

   * - Net
     - Before, setup / hold
     - After, setup / hold
   * - ``_027291_`` (D of bit 2, now the OR2's input)
     - 239.6 / 93.6
     - 219.9 / 95.8
   * - ``_028060_`` (D of bit 3, now the OR2's input)
     - 220.9 / 84.9
     - 186.3 / 89.9
   * - ``net4281`` (reset leaf)
     - 192.3 / 177.1
     - 178.6 / 180.5
   * - ``eco_si_reset_value_2``, ``_3`` (new D nets)
     - none
     - 220.4 / 120.7, 186.3 / 117.5

Routing with the masks held
---------------------------

The 1.1 method (incremental global route, the touched nets' wires destroyed, detailed route) reroutes
neighbours and clock trunks. Here the cut branches are first pruned on M2 to M4 only. The D branches of both
bits climb to M5 and M6, so each is cut below its first held via and keeps a stub on M4. In a scratch session
read from the DEF every other net (67,277) is made special with its shapes, and only the new connections are
routed, with the router's layers set to M2 to M4. An old net that gains a pin is reached through a temporary
pin cut into one of its own M2 to M4 shapes. The new wire is then spliced into the 1.3 DEF, which stays line
for line as it was everywhere else.

.. code-block:: text

   eco: net4281 reached by eco_attach_0 at M3 45144 61380 45162 61476, 13.359 um from its new pins
   eco: _027291_ reached by eco_attach_1 at M4 49333 59952 49379 59976, 8.583 um from its new pins
   eco: _028060_ reached by eco_attach_2 at M4 47269 60816 47315 60840, 14.187 um from its new pins
   eco: 9 nets routed, router violations 0, unrouted 0
   compare: 67850 nets identical, 7 changed, 3 added, 0 removed
   compare: 20 wire elements removed, 165 added, on M2 M3 M4 V1 V2 V3
   final: 0 design rule violations in 31.075 52.963 69.635 74.711 um
   mask_compare: PASS 29 layers

``scripts/mask_compare`` compares the merged masks of the two GDS files on M1, M5 to M9, V4 to V8 and the
base layers, and failed on a copy with one M5 rectangle added and on a layer that neither file holds. The
wiring check found no open, dead end or loop. ``eco_1_3_1_wires.png`` shows the changed nets with only M2
to M4 and their vias drawn.

Sign-off of 1.3.1
-----------------

Every check of the whole run passed but one item. Sign-off's frozen ``layer/M1`` lists the new V1 vias:

.. code-block:: text

   fail layer/M1: 10 changes: _027291_ (VIA12 new at 57.213 59.247), _028060_ (VIA12 new at 34.371 59.589),
        eco_si_in_reset (VIA12 new at 34.263 59.445), eco_si_reset_value_2 (VIA12 new at 57.294 59.175),
        eco_si_reset_value_3 (VIA12 new at 34.533 59.625) and 5 more

A diff of the M1 entries of the two DEFs shows ten new and seven removed VIA12s, net by net, and nothing
else; by place, nine VIA12s are new and six gone, and one stayed on its place under another net. Where a
new via stands where a removed one stood, the item counts no change: a mock of the 1.3 DEF with one tie
via handed to another net at its place passed the item, and one with that via deleted failed it (``VIA12
gone``), so the item compares via places, not nets. Five of the new vias stand on spare inputs, each 36 to
108 nm along the pin from the tie via that it replaced; the other four (three spare outputs and the
tie-high of revision bit 0) have no via under them in the base. A VIA12's M1 enclosure (18 x 22 nm)
stands inside the 18 nm M1 pin bar of the cell, so the M1 mask is the same, as ``scripts/mask_compare``
shows. A spare's output pin carries no via in the 1.3 base, so every metal-only change that uses a
spare needs a new V1 via and fails the item while V1 may change. It stands open in ``tb/pending`` with a ``tool:`` reason. The ``except`` list
of the frozen table was tried on a mock base: it exempts the named nets from every layer item, M5 to M9
included, so it was not used.

The other frozen items passed: ports, pins, pin order, outline, placement, base layers, the clock tree, and
M5 to M9 and V4 to V8. The goals gave 0 cells added, removed, moved and resized, and 10 nets rerouted. The
equivalence checks proved the ECO netlist equal to the patched copy's synthesized netlist and to its RTL.
The equivalence checker, given the same netlist against the 1.3 RTL, answered not equivalent (exit 1), but
its diagnosis also listed 1,851 registers without a partner, so the hints of the other synthesis may be part
of that answer.

With the release bars
---------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of a9a750c with an empty build folder rebuilt
both DEFs byte for byte (md5 ``ddca9156...`` and ``20710f31...``). 1.3 gave SIGNOFF PASS (28 checks, the
record within its bounds) and every own script passed on it. 1.3.1 gave SIGNOFF FAIL on the frozen
``layer/M1`` item alone, with the same ten nets, since the release bars admit no open item; its other 28
checks passed. The failure stopped the ``make signoff`` before the 1.3.1 own scripts and the hand-off;
``make sweep-interval-checks``, run next in the same clone, passed them. Excerpt:
``signoff/release1_3_release.txt``.
