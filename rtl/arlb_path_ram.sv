// One path bank, a wrapper of the 256x64 single-port macro.
module arlb_path_ram (
  input  logic        clk,

  // LANE LOOKUP
  input  logic        rd_en,
  input  logic [7:0]  rd_row,

  // TABLE WRITER
  input  logic        wr_access,    // wins over the lane
  input  logic        wr_we,        // low for the writer's own read
  input  logic [7:0]  wr_row,
  input  logic [63:0] wr_data,

  output logic [63:0] rd_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_access),
    .we_in   (wr_access & wr_we),
    .addr_in (wr_access ? wr_row : rd_row),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rd_en) begin
      assert (!wr_access) else $error("lane read in a cycle claimed by the table writer");
    end
  end

endmodule
