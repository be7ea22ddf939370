// Asynchronous FIFO of eight words with Gray pointers.
module arlb_cdc_fifo #(
  parameter int WIDTH = 64
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,         // link copy of the core reset
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_has_room,      // a word can be pushed after this edge

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic [3:0]       rd_count,         // synchronized occupancy, 0 to 8
  output logic [WIDTH-1:0] rd_entries [8]    // oldest first, zero past rd_count
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] words [DEPTH];
  logic [3:0]       wr_gray;
  logic [3:0]       wr_pointer;         // decoded from wr_gray
  logic [3:0]       wr_gray_after_push;
  logic [3:0]       wr_toggle;          // the one bit that a push changes
  logic [3:0]       wr_full_gray;
  logic             wr_room;
  logic [3:0]       rd_gray_at_wr;
  logic [3:0]       rd_pointer;
  logic [3:0]       rd_pointer_next;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_at_rd;
  logic [3:0]       wr_pointer_at_rd;

  // WRITE POINTER
  // The Gray pointer is the only write-side state that a push changes, and a push changes exactly
  // one of its bits. A push that the flops see differently at one edge, as when a reset clears the
  // port ready close to the edge, therefore either moves the pointer by one or leaves it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wr_pointer[i] = ^(wr_gray >> i);
    end
  end

  assign wr_gray_after_push = (wr_pointer + 4'd1) ^ ((wr_pointer + 4'd1) >> 1);
  assign wr_toggle          = wr_gray ^ wr_gray_after_push;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= wr_gray ^ (wr_toggle & {4{wr_push}});
    end
  end

  // WORDS
  // The slot at the write pointer is not yet covered by the pointer that the core sees, so it is
  // written at every edge with room, and a push only publishes it.
  always_ff @(posedge wr_clk) begin
    if (wr_room) begin
      words[wr_pointer[2:0]] <= wr_data;
    end
  end

  arlb_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // Both outcomes come from registers and the push only selects, because the link valid
  // arrives 560 ps into the cycle.
  assign wr_full_gray = {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};
  assign wr_room      = wr_gray != wr_full_gray;
  assign wr_has_room  = wr_push ? (wr_gray_after_push != wr_full_gray) : wr_room;

  // READ POINTER
  assign rd_pointer_next = rd_pointer + {3'b000, rd_pop};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_gray    <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

  arlb_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wr_pointer_at_rd[i] = ^(wr_gray_at_rd >> i);
    end
  end

  assign rd_count = wr_pointer_at_rd - rd_pointer;

  // QUALIFIED WORDS
  // Words past the synchronized count may be changing, so they are forced to zero rather
  // than passed to core registers.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [2:0] slot;
      slot = rd_pointer[2:0] + 3'(k);
      rd_entries[k] = (4'(k) < rd_count) ? words[slot] : '0;
    end
  end

  // CHECKS
  always_ff @(posedge rd_clk) begin
    if (rd_rst_n && rd_pop) begin
      assert (rd_count != 0) else $error("pop of an empty crossing FIFO");
    end
  end

endmodule
