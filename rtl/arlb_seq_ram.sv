// One sequence bank: the 128x64 register file with a clock gate on each port.
module arlb_seq_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data
);

  logic read_clock;
  logic write_clock;

  // PORT CLOCK GATES
  arlb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  arlb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  // MACRO
  // Words are always written whole, so the mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (rd_en),
    .raddr_in  (rd_row),
    .rdata_out (rd_data),
    .wclk      (write_clock),
    .wen_in    (wr_en),
    .waddr_in  (wr_row),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
