// Integrated clock gate, a wrapper of the kit's ICG cell.
module arlb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so that gated registers shift
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
