Integration notes
=================

ARLB is a hard block of the NIC, placed once for each fabric link. It sits between the transmit engine on its
west side, the packet builder on its east side and the fabric receive side across a channel to the north. Its
core is planned at 195 x 150 um, and the outline is fixed at RTL freeze. Signals use M1 to M7, and M8 and M9
carry only the supply mesh. Port behaviour is specified in *Interface*.

Ports and pin sides
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 9 11 11 11

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget
     - Load
   * - Descriptors in
     - ``desc_valid[1:0]``, ``desc_ready``, ``desc_data[255:0]``
     - west
     - ``clk_core``
     - 400 ps
     - 4 fF
   * - Decorated out
     - ``dec_valid[1:0]``, ``dec_ready[1:0]``, ``dec_data[319:0]``
     - east
     - ``clk_core``
     - 420 ps
     - 4 fF
   * - Congestion
     - ``lnk_cong_valid``, ``lnk_cong_ready``, ``lnk_cong_data[63:0]``
     - north
     - ``clk_link``
     - 560 ps
     - 10 fF
   * - Acknowledgments
     - ``lnk_ack_valid``, ``lnk_ack_ready``, ``lnk_ack_data[63:0]``
     - north
     - ``clk_link``
     - 560 ps
     - 10 fF
   * - Core clock and reset
     - ``clk_core``, ``rst_core_n``
     - west, middle
     -
     - asynchronous reset
     -
   * - Link clock and reset
     - ``clk_link``, ``rst_link_n``
     - north
     -
     - asynchronous reset
     -
   * - Scan
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - both
     - 4 ns in shift
     - 4 fF

The pin order along each edge will be entered here from the pin placement script.

Clocks
------

``clk_core`` runs at 1.05 GHz (0.952 ns) at SS, 0.63 V and 100 C. ``clk_link`` runs at 900 MHz (1.111 ns) and is
asynchronous to it. Both run at 10 ns in scan shift.

The transmit engine and the packet builder exchange flops with ARLB without retiming. The chip's clock tree must
therefore balance all three blocks to one latency at the core clock. Inside the block the core clock reaches
its registers with at most 380 ps of insertion delay at SS and at most 60 ps of skew. The chip tree should
treat ``clk_core`` as a sink with that insertion. The macro clock pins hang on the same register tree.

The link budgets count from the mean arrival of ``clk_link`` at the block's link registers, so the chip must
account for that insertion on the receive side as well.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin. This holds
only while the chip tree balances the block with its neighbours as above. Each budget applies to inputs and
outputs alike. Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs are timed into the loads in the table.
Every input lands on a register at its edge and every output leaves from one, with one buffer at the port.

Resets
------

Both resets are asynchronous active-low inputs. They are released inside the block in step with the clock that
they serve, and both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_core_n``
     - Clears the whole block, including notifications and acknowledgments already accepted. All three readies
       fall at once. ``desc_ready`` rises within 300 core cycles of the release, after the init sweep.
     - 4 ``clk_core`` and 4 ``clk_link`` cycles
   * - ``rst_link_n``
     - Holds ``lnk_cong_ready`` and ``lnk_ack_ready`` low. Nothing already accepted is lost, and descriptor
       traffic goes on.
     - 4 ``clk_link`` cycles

The lengths are derived in *Trelleborg-ARLB design specification*, section Clocks, resets and modes. A
reset shorter than its minimum is outside the interface rules.

Scan
----

The block has 16 core chains on ``clk_core`` and one link chain on ``clk_link``, built from muxed scan flops.
Each chain stays inside one clock domain. ``scan_en`` drives the test enable of every clock gate, so gated
registers shift, and it must be held low in functional mode. Shift runs at 100 MHz, with a 4 ns budget on the
scan ports.

Chains are stitched by location after global placement. In the routed block the core chains hold 799 or 800
flops each (12,793 in all) and the link chain 672. The SDFH flops have only an inverted output, so seven core
chains (0, 2, 4, 6, 9, 11 and 13) deliver their pattern inverted at ``scan_out``. Every ``scan_out`` leaves
through a port buffer.

Power
-----

The grid ends in an M8 and M9 mesh, fed from the chip's bump sites on M9. The supply nets are ``VDD`` and
``VSS``. Each bump is modelled over its pad footprint.

We ask for bump sites at a pitch of at most 32 um on each rail over the block. This pitch is an estimate,
derived in *Trelleborg-ARLB design specification*, section Power grid and static IR drop, from the SRAMs'
Liberty power at the highest reachable load of the sequence banks. The sign-off run on the workload activity,
fed at this pitch with each SRAM counted at 3 mW or more, gives a static drop of 1.04% (7.3 mV) at 85.0 mW.
We keep the 32 um request, because the workload does not hold the sequence banks at their highest load.

The static drop inside the block is at most 3% per rail, measured from its bump sites down to the cells. The
chip's own drop, from the supply to those bump sites, adds to it, so the chip budget must leave room for the
block's 3%.

Hand-off views
--------------

Make builds every view from a clean checkout. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the standard cell and SRAM layouts
   * - LEF
     - abstract with outline, pins and obstructions
   * - Liberty
     - port timing of the routed block at the slow, typical and fast corners
   * - Netlist
     - final Verilog netlist with scan stitched and threshold voltages swapped
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

Sign-off status
---------------

The routed block passes the whole sign-off run in both modes at every corner (record in ``runs/``). What is
weak or not judged there is listed in the README under what is open, among it the typical-only SRAM timing
views and the 6.0 ps of hold margin at FF.
