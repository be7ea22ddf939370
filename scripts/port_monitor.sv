// Port monitor bound into arlb for mutant trace comparison; prints every port at each clock edge.
module arlb_port_monitor (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         clk_link,
  input logic         rst_link_n,
  input logic [1:0]   desc_valid,
  input logic         desc_ready,
  input logic [255:0] desc_data,
  input logic [1:0]   dec_valid,
  input logic [1:0]   dec_ready,
  input logic [319:0] dec_data,
  input logic         lnk_cong_valid,
  input logic         lnk_cong_ready,
  input logic [63:0]  lnk_cong_data,
  input logic         lnk_ack_valid,
  input logic         lnk_ack_ready,
  input logic [63:0]  lnk_ack_data,
  input logic         scan_en,
  input logic [16:0]  scan_in,
  input logic [16:0]  scan_out
);

  always @(posedge clk_core) begin
    $display("PORTS core %0t %b%b %b %h %b %b %h %b %b %b", $time, rst_core_n, rst_link_n, desc_valid,
             desc_data, desc_ready, dec_valid, dec_data, dec_ready, scan_en, scan_out);
  end

  always @(posedge clk_link) begin
    $display("PORTS link %0t %b%b %b %b %h %b %b %h %b", $time, rst_core_n, rst_link_n, lnk_cong_valid,
             lnk_cong_ready, lnk_cong_data, lnk_ack_valid, lnk_ack_ready, lnk_ack_data, scan_out);
  end

endmodule

bind arlb arlb_port_monitor u_port_monitor (.*);
