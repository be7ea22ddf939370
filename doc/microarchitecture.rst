Microarchitecture
=================

This page fixes the boundaries between the RTL units, so that each can be written and tested on its own. The
port-level behaviour is in the interface page. Types and constants are in ``rtl/arlb_pkg.sv``.

Edges of a lookup
-----------------

Edges are counted from the issue edge ``I`` of a pair. A descriptor accepted at edge ``A`` is issued at ``A + 1``
at the earliest, so the interface's edge numbers are ``E1 = I``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - ``I`` (E1)
     - lane stage 1; the six path banks of the lane capture row ``group[9:2]``; the pair queue slot takes both
       descriptors and, for a register read, the read data
     - issue decision
   * - ``I+1`` (E2)
     - read registers, 64 bits a bank
     - bank read
   * - ``I+2`` (E3)
     - candidate registers, 16 bits a path; sequence request registers
     - entry select by ``group[1:0]``, forwarding from the pending set, path mask, any-valid
   * - ``I+3`` (E4)
     - cost registers
     - weight multiply, in-flight term, bias, saturation
   * - ``I+4`` (E5)
     - pairwise cost compares
     - the fifteen compares of the six costs
   * - ``I+5`` (E6)
     - pair queue slot: status, path, and a path-entry read's data
     - rotating-priority winner from the compares and the pointer
   * - ``I+6`` (E7)
     - output skid head, which drives ``dec_*``
     - assembly with the sequence result, bypassed when it arrives in this cycle

No register after issue ever stalls. Issue happens only when every condition below holds, for both lanes at
once:

- the pair queue has a free slot (its credits count every pair from issue to the output skids),
- the table writer does not claim the bank port at this edge (``writer_claim`` low in the cycle before),
- the intake has an entry, and its config rules (below) allow it.

Units and their boundaries
--------------------------

``arlb`` (top)
    Instantiates everything, including the twelve ``arlb_path_ram`` as ``g_lane[<lane>].g_bank[<path>].u_bank``, so that the
    floorplan finds them by name. ``scan_out`` is tied low; ``scan_en`` reaches every clock gate's test enable.
    ``desc_ready`` is low until both init sweeps are done.

``arlb_path_ram``
    One bank. Ports: ``clk``, ``rd_en``, ``rd_row[7:0]`` (lane lookup), ``wr_access``, ``wr_we``,
    ``wr_row[7:0]``, ``wr_data[63:0]`` (table writer), ``rd_data[63:0]``. The writer's access wins; the lane
    never issues in a cycle the writer claims. Entry ``k`` of a word is ``rd_data[16*k +: 16]``.

``arlb_table_writer``
    The only writer of the path banks. It serves, one at a time: the init sweep (after reset, all 256 rows of all
    twelve banks in parallel), config writes of entries, notifications from the link FIFO, and sweep steps.
    A read-modify-write taken at edge ``t`` reads the row (lane 0's copy) at ``t+1`` and writes both lanes'
    copies at ``t+3``. It raises ``writer_claim`` in the cycles before ``t+1`` and ``t+3`` so that no lookup is
    issued at those edges. It drives ``pending`` (``pend_t [PEND_SLOTS]``, index 0 oldest in application order)
    so that, in the cycle between ``I+1`` and ``I+2`` of any lookup, every write whose bank write edge is ``I`` or
    later, and which is due to that lookup under the visibility rules, is present. A write leaves ``pending`` no
    earlier than the edge after its write edge.

    Config write port (from the intake): ``cfg_entry_valid``, ``cfg_entry_path[2:0]``,
    ``cfg_entry_group[9:0]``, ``cfg_entry_data`` (``entry_t``), ``cfg_entry_ready``. Taken at an edge where valid
    and ready are both high; from the next edge on it is in ``pending``. The intake also reports the config
    writes that it accepts (``config_accepted[1:0]``) and issues (``config_issued``), by which the writer
    orders a config write against the notifications already in the FIFO (table writer notes, section Config
    writes against older notifications).

    Configuration inputs: ``sweep_enable``, ``sweep_interval[15:0]``, ``stale_age[5:0]``,
    ``default_cost[7:0]``. Status outputs: ``init_done``, ``stat_cong_applied``, ``stat_cong_dropped``
    (one-cycle pulses).

``arlb_forward``
    Combinational, one per lane, written with the table writer. Inputs: ``group[9:0]``, ``read_entry[PATHS]``
    (``entry_t``, already selected by ``group[1:0]``), ``pending``. Output: ``merged[PATHS]``. Each field comes
    from the newest pending write to that group and path that sets the field, else from the read.

``arlb_link_rx``
    The two crossing FIFOs (``arlb_cdc_fifo``, eight words of 64 bits each) and the link-side readies. Core side
    of the notification FIFO: the table writer sees every synchronized entry (for ``pending``) and pops the
    oldest. Core side of the acknowledgment FIFO: ``ack_valid``, ``ack_data`` (``ack_t``), ``ack_ready``.
    Readies come from flops that a reset clears at once (see the interface's reset table), and ``rst_link_n``
    also clears them from its pin through one gate and gates both pushes. A push changes one bit of the Gray
    write pointer and no other write-side flop (table writer notes, sections Crossing FIFOs and Resets).

``arlb_intake``
    The eight-entry in-order queue, written up to two a cycle and read up to two a cycle, and the registered
    ``desc_ready`` (high only when two entries are free at the next edge, the block is out of reset and both
    init sweeps are done). It forms pairs: up to two route descriptors, or one config descriptor alone on lane
    0.

    A config write waits at the head until no pair was issued at either of the two previous edges, so that
    every older lookup is past its forwarding stage and its cost stage reads the registers before the write.
    A write of a path entry is then handed to the table writer (``cfg_entry_*``) and issued into lane 0 at
    the same edge. A register write goes to ``arlb_config`` at its issue edge. Younger descriptors issue after
    it in the usual way. The intake offers a config write only while ``writer_claim`` is low, so the writer
    never takes an operation at its own write edge and runs one read-modify-write every four cycles.

``arlb_lane``
    Stages ``I`` to ``I+5`` of one lane: lookup, read registers, entry select, forwarding (an ``arlb_forward``),
    any-valid, sequence request, cost, the argmin in two stages and the rotating pointer. It sees only bits
    ``[39:0]`` of its descriptor, since the pair queue keeps the whole descriptor from issue. For a route,
    the merged valid bit of each path set in ``path_mask`` is cleared before the candidate registers and
    any-valid, so a fully masked route asks for no number. A read of a path entry takes path ``p``'s merged
    candidate, unmasked, at ``I+2`` and passes it to the pair queue at ``I+5``. A read of a register is taken
    from ``arlb_config`` into the pair queue at issue.

``arlb_pair_queue``
    ``PAIR_SLOTS`` pair entries from issue to assembly, with the sequence results written in by slot, and a
    two-entry output skid per lane. The head pair is assembled when both its results are present (or not
    needed) and both skids have room. A result that arrives in the cycle the head needs it is bypassed, so an
    uncontended pair leaves at ``I+6``.

``arlb_seq``
    Sequence unit with eight ``arlb_seq_ram`` banks. Requests: ``req_valid[LANES]``, ``req_message[LANES]``,
    ``req_slot`` (one slot for the pair), presented in the cycle after ``I+2`` and taken at ``I+3`` without
    back-pressure; the pair queue's credits bound how many can be outstanding (``2 * PAIR_SLOTS``). Results,
    per bank ``b``: ``res_valid[b]``, ``res_slot[b]``, ``res_lanes[b][1:0]``, ``res_seq[b][15:0]``, from
    registers. The lower lane in ``res_lanes`` gets ``res_seq``, and lane 1 gets ``res_seq + 1`` when both are
    set. An uncontended request's result is presented in the cycle after ``I+5``. Acknowledgments:
    ``ack_valid``, ``ack_data``, ``ack_ready``. Status: ``init_done``, ``stat_ack_runs[3:0]``,
    ``stat_ack_errors[3:0]`` (counts this cycle).

``arlb_seq_ram``
    Wrapper of ``fakeregfile_128x64`` with a clock gate on each port, enabled only for an access.

``arlb_inflight``
    Six 24-bit counters. Adds come from the lanes' status-0 decisions (path, length) at ``I+6``, credits from
    each popped acknowledgment with ``credit_valid``, registered once before the adder. Outputs: the counters,
    the registered cost term ``min(4095, INFLIGHT[p] >> INFLIGHT_SHIFT)`` that the lanes read at ``I+3``, and
    ``stat_credit_underflow`` and ``stat_credit_dropped`` (a credit for path 6 or 7, counted in
    ``STAT_ACK_ERRORS``). Decisions issued one to three cycles earlier are not yet in the term.

``arlb_config``
    Registers and statistics counters, the register read mux, and the address decode that gives status 5.
    It drives ``path_mask`` (``PATH_MASK[5:0]``) to both lanes.

``arlb_cdc_fifo``, ``arlb_sync``, ``arlb_reset_sync``, ``arlb_clock_gate``
    Asynchronous FIFO with Gray pointers, two-flop synchronizer, reset synchronizer (asserted at once, released
    after two edges), and the clock gate cell.
