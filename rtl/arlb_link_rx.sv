// Link receive side: notification and acknowledgment crossings with their port readies.
module arlb_link_rx
  import arlb_pkg::*;
(
  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_n,               // synchronized core reset

  // LINK DOMAIN
  input  logic        clk_link,
  input  logic        rst_core_n,          // pin, asynchronous
  input  logic        rst_link_n,          // pin, asynchronous
  input  logic        lnk_cong_valid,
  output logic        lnk_cong_ready,
  input  logic        lnk_ack_valid,
  output logic        lnk_ack_ready,
  // Bits [63:21] of a notification and [63:60] of an acknowledgment are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] lnk_cong_data,
  input  logic [63:0] lnk_ack_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // NOTIFICATIONS TO THE TABLE WRITER
  output logic [3:0]  cong_count,
  output cong_t       cong_entries [PEND_SLOTS-1],
  input  logic        cong_pop,

  // ACKNOWLEDGMENTS TO THE SEQUENCE UNIT
  output logic        ack_valid,
  output ack_t        ack_data,
  input  logic        ack_ready
);

  localparam int DEPTH      = PEND_SLOTS - 1;
  localparam int CONG_WIDTH = 21;   // group, path and cost; the rest is ignored
  localparam int ACK_WIDTH  = 60;

  logic                  link_core_rst_n;
  logic                  link_port_rst_n;
  logic                  ready_clear_n;
  logic                  cong_has_room;
  logic                  ack_has_room;
  logic                  cong_push;
  logic                  ack_push;
  logic [CONG_WIDTH-1:0] cong_words [DEPTH];
  logic [3:0]            ack_count;
  logic [ACK_WIDTH-1:0]  ack_words [DEPTH];
  logic                  ack_fifo_pop;
  logic [ACK_WIDTH-1:0]  ack_word;

  // LINK RESETS
  // The FIFO write sides follow the core reset only, because a link reset alone must keep
  // every accepted word.
  arlb_reset_sync u_core_reset_link (
    .clk        (clk_link),
    .rst_n      (rst_core_n),
    .rst_sync_n (link_core_rst_n)
  );

  arlb_reset_sync u_port_reset_link (
    .clk        (clk_link),
    .rst_n      (rst_core_n & rst_link_n),
    .rst_sync_n (link_port_rst_n)
  );

  // PORT READIES
  // The ready flops are released by the port's reset synchronizer, and a link reset also clears them
  // straight from its pin, through one gate and one clear arc. The pin closes the pushes through a gate,
  // so that the link edges after it see no push at the write side whatever the clear arcs take.
  assign ready_clear_n = link_port_rst_n & rst_link_n;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_link or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      lnk_cong_ready <= 1'b0;
      lnk_ack_ready  <= 1'b0;
    end else begin
      lnk_cong_ready <= cong_has_room & link_core_rst_n;
      lnk_ack_ready  <= ack_has_room & link_core_rst_n;
    end
  end

  assign cong_push = lnk_cong_valid & lnk_cong_ready & rst_link_n;
  assign ack_push  = lnk_ack_valid & lnk_ack_ready & rst_link_n;
  /* verilator lint_on SYNCASYNCNET */

  // NOTIFICATION FIFO
  arlb_cdc_fifo #(.WIDTH(CONG_WIDTH)) u_cong_fifo (
    .wr_clk      (clk_link),
    .wr_rst_n    (link_core_rst_n),
    .wr_push     (cong_push),
    .wr_data     (lnk_cong_data[CONG_WIDTH-1:0]),
    .wr_has_room (cong_has_room),
    .rd_clk      (clk_core),
    .rd_rst_n    (rst_n),
    .rd_pop      (cong_pop),
    .rd_count    (cong_count),
    .rd_entries  (cong_words)
  );

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      cong_entries[k]        = '0;
      cong_entries[k].group  = cong_words[k][9:0];
      cong_entries[k].path   = cong_words[k][12:10];
      cong_entries[k].cost   = cong_words[k][20:13];
    end
  end

  // ACKNOWLEDGMENT FIFO
  arlb_cdc_fifo #(.WIDTH(ACK_WIDTH)) u_ack_fifo (
    .wr_clk      (clk_link),
    .wr_rst_n    (link_core_rst_n),
    .wr_push     (ack_push),
    .wr_data     (lnk_ack_data[ACK_WIDTH-1:0]),
    .wr_has_room (ack_has_room),
    .rd_clk      (clk_core),
    .rd_rst_n    (rst_n),
    .rd_pop      (ack_fifo_pop),
    .rd_count    (ack_count),
    .rd_entries  (ack_words)
  );

  // ACKNOWLEDGMENT OUTPUT REGISTER
  // The head is registered to keep link-domain words out of the sequence unit's logic.
  assign ack_fifo_pop = (ack_count != 4'd0) & (~ack_valid | ack_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else if (~ack_valid | ack_ready) begin
      ack_valid <= (ack_count != 4'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (ack_fifo_pop) begin
      ack_word <= ack_words[0];
    end
  end

  assign ack_data = ack_t'({4'b0000, ack_word});

endmodule
