Release 1.2: closing 0.909 ns in the 1.1 outline
================================================

The folded 1.1 RTL was run through the unchanged 1.1 flow with the constraints at 0.909 ns, then the
floorplan and clock tree were changed at the causes that the reports showed. Every figure in this record comes
from the flow's own reports and extraction unless it says sign-off. The trials ran in ``build/`` and in
scratch sessions on its databases. Those scratch sessions are not part of the flow and are not committed.

First trial
-----------

``make route`` at f8a49da, on the 1.1 floorplan and flow. Timing was met at every stage, but both clock trees
came out late against 1.1.

.. code-block:: text

   3_place  setup_wns_ps 0.6 (ideal clocks)
   4_cts    setup_wns_ps 5.7    hold_wns_ps 10.0
   5_route  setup_wns_ps_SS 25.0  hold_wns_ps_FF 10.1  overflow_edges 0  router_violations 0
   clock: clk_core mean arrival 265.2 ps at SS   (1.0 at the same stage: 244.7 ps)
   clock: clk_link mean arrival 137.0 ps at SS   (1.0: 125.9 ps)

The worst paths by kind, read as in ``worst_paths.rst`` (``scripts/worst_paths.tcl`` on ``5_route`` with the
flow's SPEF), against the plan's estimates for 0.909 ns:

.. list-table:: Setup at SS, ``func``
   :header-rows: 1

   * - Kind
     - Plan's estimate
     - First trial
     - Final layout
   * - lane cost sum (``s3_class`` to ``cost``)
     - -12 ps
     - not the worst flop path; flop to flop +27.9 ps in the sequence unit
     - +28.1 ps (flop to flop +18.5 ps, sequence unit)
   * - sequence register file output into the distance compare
     - +11 ps
     - +44.0 ps
     - +22.3 ps
   * - read-modify-write merge into the register file's write data
     - -3 ps
     - +25.0 ps
     - +24.6 ps
   * - ``dec_ready`` into a clock gate enable (inputs)
     - +32 ps
     - inputs +46.6 ps (``desc_valid[0]`` into the intake)
     - ``dec_ready`` +72.1 ps, inputs +49.0 ps
   * - outputs
     - +83 ps
     - +96.4 ps
     - +101.4 ps
   * - link to core crossings, under the 0.909 ns bound
     - +235 ps
     - +273.6 ps
     - +166.1 ps

The estimates scaled 1.0's paths, which synthesis and repair had sized for 0.952 ns. Synthesized and
repaired at 0.909 ns, the same paths came out with positive slack, so no path needed useful skew, LVT beyond
what repair chose, or an RTL change. The crossing slack fell with the congestion FIFO's move below.

Clock trees
-----------

Against 1.1, the clock script put the ``clk_core`` port registers 18.6 ps late at SS and 13.2 ps at FF, and
``clk_link`` 9.3 ps late at SS, over or at the 10 ps window. The tree builder's log showed the cause of each:

- The core tree had path depth 7 to 8 against 1.1's 6 to 7. Its upper levels were a binary split, one level
  more than 1.1's. With a 45 ps slew aim at the register pins the depth went back to 6 to 7 and the tree's
  mean after synthesis fell from 265 to about 250 ps. The tree still used ``BUFx8`` at an upper level
  (53 ps for 24 fF). With ``BUFx12f`` and ``BUFx16f`` only, the mean fell to 246.9 ps.
- The link tree's registers were in two places: the acknowledgment FIFO in the link strip next to the pin,
  and the congestion FIFO at x = 27 to 46 um, y = 94 to 103 um, about 90 um from the ``clk_link`` pin, where
  the placer had pulled it towards both lanes' forwarding compare (in 1.0 it sat at x = 56 to 75 um). The tree
  balanced the near registers to that far branch. Trial builds of that tree with other buffer lists, cluster
  sizes and slew aims all stayed between 136 and 156 ps. With a placement region that holds the congestion
  FIFO in the link strip, the tree came out at 110 to 114 ps, 10 ps early against the aim, so one ``BUFx6f``
  at its root (about 8 ps, the smallest step of the buffers tried) brings it to 1.1's mean.

.. list-table:: Mean arrival against 1.1, routed, by the clock script
   :header-rows: 1

   * - Clock, corner
     - First trial
     - 45 ps slew aim, region, ``BUFx2`` root delay
     - Final: fast buffers, ``BUFx6f`` root delay
   * - ``clk_core`` port registers, SS
     - +18.6 ps
     - +13.7 ps
     - +5.6 ps
   * - ``clk_core`` port registers, FF
     - +13.2 ps
     - +5.2 ps
     - +4.2 ps
   * - ``clk_link`` port registers, SS
     - +9.3 ps
     - +6.8 ps
     - -0.1 ps
   * - ``clk_link`` port registers, FF
     - +5.3 ps
     - +6.3 ps
     - +4.8 ps
   * - sign-off's mean (budgets), worst of both clocks and corners
     - +17.4 ps
     - +7.9 ps
     - +4.5 ps

The core tree of the final layout has 229.0 to 254.9 ps of insertion at SS with 25.8 ps of skew (1.1: 225.8 to
254.2 ps, 28.4 ps). No useful skew was applied, so the bound of finding G4 was not exercised.

Final layout
------------

The flow at b7f2476 and later (the committed scripts) routes with +18.5 ps of setup at SS and +6.5 ps of hold
at FF, no overflow and no router violation, 67.2% RVT. ``make checks check-floorplan check-pin-table
check-faults`` pass on it: scan shift through all 17 chains (core chains 799 to 800 flops), the clock report
at SS and FF, the Vt mix and the GDS check, equivalence of the final netlist with the RTL, the pin tables
equal to 1.1's, and every planted fault caught.

Sign-off
--------

The whole sign-off run on this layout at e304f4c passed 28 checks and failed only ``record``, whose figures
were still those of 1.1 (period 0.952 ns, bench cycles, cell area, power, wire length):

.. code-block:: text

   PASS  slack        48 of 48 items passed
   FAIL  record       12 of 18 items passed
   figures: ... period_ns=0.909 setup_slack_ns=0.024095 hold_slack_ns=0.006838 power_mw=87.551 ...

The worst paths by kind with sign-off's parasitics (``make worst-paths``):

.. code-block:: text

   SETUP SS  clk_core to clk_core, flop to flop     27.7 ps  u_seq.g_bank[0].p2_hit2 -> p2_distance_high_zero
             inputs to registers                    53.6 ps  desc_valid[0] -> u_intake.entry[721]
             registers to outputs                  100.4 ps  u_pair_queue.g_skid[1].head_data[96] -> dec_data[256]
             from a macro output                    24.0 ps  u_seq.g_bank[2].u_ram.u_macro/rdata_out[0] -> p2_distance_high_zero
             into a macro input                     30.2 ps  u_seq.g_bank[2].p2_hit1 -> u_macro/wdata_in[54]
             clk_link to clk_core crossings        179.4 ps  u_cong_fifo.words[2][12] -> u_cong_fifo.rd_gray[2]
   HOLD FF   clk_core to clk_core, flop to flop      8.7 ps  u_seq.g_bank[5].queue[2][6] -> g_bank[4].queue[3][3]/SI
             inputs to registers                     6.1 ps  scan_in[14] -> u_seq.g_bank[0].p4_word[32]/SI
             into a macro input                     12.2 ps  u_table_writer.read_words[4][36] -> g_lane[1].g_bank[4] wd_in[36]

Sign-off's worst hold at FF is +6.8 ps on the same ``scan_in[14]`` path (the own session takes the input's
reference arrival slightly differently, as ``worst_paths.rst`` explains), against +9.1 ps in 1.1. The
worst setup path starts at a sequence bank's read data, timed with the typical SRAM view and a 10% derate,
so it is an estimate. What was not run on this layout: further DRC seeds (``make drc-windows``).
