# side  from  to    ports in order (west and east bottom to top, north and south west to east)
set pin_groups {
  {west  0.03 0.47  desc_valid[0] desc_data[0:127]}
  {west  0.48 0.52  rst_core_n clk_core}
  {west  0.53 0.97  desc_valid[1] desc_ready desc_data[128:255]}
  {east  0.03 0.48  dec_valid[0] dec_ready[0] dec_data[0:159]}
  {east  0.52 0.97  dec_valid[1] dec_ready[1] dec_data[160:319]}
  {north 0.05 0.45  lnk_cong_valid lnk_cong_ready lnk_cong_data[0:63]}
  {north 0.47 0.53  rst_link_n clk_link}
  {north 0.55 0.95  lnk_ack_valid lnk_ack_ready lnk_ack_data[0:63]}
  {south 0.10 0.90  scan_en scan_in[0:16] scan_out[0:16]}
}
