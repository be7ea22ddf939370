// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        read_enabled;
  logic [6:0]  read_address;
  realtime     read_time;
  logic [6:0]  write_address;
  realtime     write_time;

  initial begin
    read_enabled = 1'b0;
    read_address = '0;
    read_time = 0;
    write_address = '0;
    write_time = 0;
  end

  // READ PORT
  always @(posedge rclk) begin
    read_enabled <= ren_in;
    read_address <= raddr_in;
    read_time <= $realtime;
    read_word <= memory[raddr_in];
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_address <= waddr_in;
      write_time <= $realtime;
    end
  end

  // A row read at the edge that writes it, or read with the enable low, is unknown. The edge
  // times are kept as real numbers, because an integer time rounds two edges into one.
  assign rdata_out = (read_enabled && !(read_time == write_time && read_address == write_address))
                   ? read_word : 'x;

endmodule
