// Reset synchronizer, asserted at once and released after two edges of its clock.
module arlb_reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous, active low
  output logic rst_sync_n
);

  logic meta;

  // Asynchronous clear, so that the reset is seen without a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta       <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_sync_n <= meta;
    end
  end

endmodule
