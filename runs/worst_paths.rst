Worst paths of the signed-off layout
====================================

The layout is the one of the whole sign-off run recorded in ``runs/signoff/`` (placement density 0.62).
Sign-off reports its worst paths by capture clock. We split them further by kind with
``scripts/worst_paths.tcl`` (``make worst-paths``), an own timing session on the final database with the
sign-off run's parasitics of the corner and the ``func`` SDC, one corner a session. The SDC carries the 5%
derate and the 10% derate on the SRAMs' typical views.

Sign-off's own worst paths
--------------------------

From ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the sign-off run:

.. code-block:: text

   setup SS  clk_core  30.7 ps  g_lane[0].u_lane.s3_class[0] -> g_lane[0].u_lane.cost[56]
   setup SS  clk_link 183.8 ps  lnk_ack_valid -> u_link_rx.u_ack_fifo.words[7][40]
   hold FF   clk_core   9.1 ps  u_seq.ack_stage_valid -> u_seq.ack_stage_first[14]/SI
                              (head_data[59] -> u_seq.g_bank[0].queue[15][3]/SI at the same 9.1 ps)
   hold FF   clk_link  13.9 ps  lnk_ack_data[26] -> u_link_rx.u_ack_fifo.words[5][26]

By kind
-------

.. list-table:: Setup at SS, ``func``
   :header-rows: 1
   :widths: 22 9 38 31

   * - Group
     - Slack
     - Worst path
     - What limits it
   * - ``clk_core`` flop to flop
     - 30.6 ps
     - ``g_lane[0].u_lane.s3_class[0]`` to ``cost[56]``
     - the lane's cost sum, 21 cells with a carry chain through seven full adders, and 29.7 ps of clock skew
       against it (launch at 239.5 ps, capture at 209.8 ps)
   * - ``clk_link`` flop to flop
     - 556.5 ps
     - ``u_ack_fifo.wr_pointer[0]`` to ``words[5][22]``
     - write pointer decode of the acknowledgment FIFO, far from the limit
   * - ``clk_link`` to ``clk_core``, under the max delay
     - 278.1 ps
     - ``u_cong_fifo.words[6][12]`` to ``u_table_writer.op_group[5]``
     - the FIFO read mux into the table writer, against the 0.952 ns bound
   * - ``clk_core`` to ``clk_link``, under the max delay
     - 819.4 ps
     - ``u_cong_fifo.rd_gray[0]`` to its synchronizer
     - one wire, far from the bound
   * - inputs to registers
     - 74.7 ps
     - ``dec_ready[0]`` to the enable of ``clockgate$_17``
     - the ready input's spread to a clock gate enable, and the gate's enable setup
   * - registers to outputs
     - 126.5 ps
     - ``u_pair_queue.g_skid[1].head_data[71]`` to ``dec_data[231]``
     - the port buffer and the wire to the east edge
   * - from a macro output
     - 54.0 ps
     - ``u_seq.g_bank[6].u_ram.u_macro/rdata_out[0]`` to ``p2_distance_high_ones``
     - register file clock-to-output (239.8 ps with the derate), then the sequence distance compare
   * - into a macro input
     - 39.8 ps
     - ``u_seq.g_bank[6].p2_hit1`` to ``wdata_in[8]``
     - the read-modify-write merge into the write data, then 50 ps of register file setup

.. list-table:: Hold at FF, ``func``
   :header-rows: 1
   :widths: 22 9 38 31

   * - Group
     - Slack
     - Worst path
     - What limits it
   * - ``clk_core`` flop to flop
     - 9.0 ps
     - ``u_pair_queue.g_skid[1].head_data[59]`` to ``u_seq.g_bank[0].queue[15][3]/SI``
     - a scan shift path, output straight to the next scan input, with skew between the two flops
   * - ``clk_link`` flop to flop
     - 15.7 ps
     - ``u_cong_fifo.words[1][4]`` to ``words[1][8]/SI``
     - a scan shift path
   * - crossings
     - none
     - 
     - the max delay exceptions time setup only
   * - inputs to registers
     - 7.5 ps
     - ``scan_in[14]`` to ``u_seq.g_bank[0].p4_word[35]/SI``
     - two hold buffers after the port. See the note below.
   * - registers to outputs
     - 37.7 ps
     - ``u_pair_queue.g_skid[0].head_data[153]`` to ``dec_data[153]``
     - port buffer only
   * - from a macro output
     - 171.4 ps
     - ``g_lane[1].g_bank[1]`` ``rd_out[63]`` to ``read_data[127]``
     - the macro's clock-to-output
   * - into a macro input
     - 14.6 ps
     - ``u_table_writer.read_words[4][53]`` to ``g_lane[1].g_bank[4]`` ``wd_in[53]``
     - the SRAM's 50 ps hold time, met with hold buffers at the pin edge

The own session reads the port paths from a slightly different reference arrival than sign-off does. The
input budgets count from the mean clock arrival, which sign-off takes at 137.4 ps at FF, while the own
session took the clock of a reference register at 123.4 ps. Its 7.5 ps on ``scan_in[14]`` is therefore
about 14 ps lower than sign-off's reading, whose worst hold on any ``clk_core`` path is 9.1 ps. Every
register-to-register and macro figure agrees with sign-off within 0.1 ps where both report the same path.

How much rests on the SRAM views
--------------------------------

Every path to or from a macro is timed with the typical view alone, with a 10% derate on the macro's delays.
The figures below are the worst of all macros of each kind of path.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - starting at a macro output
     - 54.0 ps
     - 157.7 ps
     - 352.3 ps
     - 171.4 ps
   * - ending at a macro input
     - 39.8 ps
     - 88.7 ps
     - 434.5 ps
     - 14.6 ps

A macro's clock-to-output can therefore be 54.0 ps (22% of the derated 239.8 ps) slower at SS, and its setup
time 39.8 ps longer, before a setup path goes negative. Its hold time can be 14.6 ps longer at FF, and its
clock-to-output 157.7 ps faster, before a hold path goes negative. The block's worst setup path (30.6 ps) and
worst hold path (9.0 ps) touch no macro.
