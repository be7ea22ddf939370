// Simulation model of the 256x64 single-port macro, written from its pins.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] words [256];

  // The macro reads and writes at the same edge, so the word read while it is written
  // is unknown, as is the output after an edge without ce_in. No test can pass on either.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= words[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      words[addr_in] <= wd_in;
      rd_out         <= 'x;
    end else begin
      // An unknown enable or write address may have written any word
      for (int i = 0; i < 256; i++) begin
        words[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
