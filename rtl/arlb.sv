// Adaptive-routing path selector of one NIC injection port.
module arlb
  import arlb_pkg::*;
#(
  parameter int LANES = 2   // decision lanes, 1 or 2
) (
  // CLOCKS AND RESETS
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_link,
  input  logic                   rst_link_n,

  // DESCRIPTORS FROM THE TRANSMIT ENGINE
  input  logic [1:0]             desc_valid,
  output logic                   desc_ready,
  input  logic [255:0]           desc_data,

  // DECORATED DESCRIPTORS TO THE PACKET BUILDER
  output logic [LANES-1:0]       dec_valid,
  input  logic [LANES-1:0]       dec_ready,
  output logic [160*LANES-1:0]   dec_data,

  // LINK STREAMS
  input  logic                   lnk_cong_valid,
  output logic                   lnk_cong_ready,
  input  logic [63:0]            lnk_cong_data,
  input  logic                   lnk_ack_valid,
  output logic                   lnk_ack_ready,
  input  logic [63:0]            lnk_ack_data,

  // SCAN
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]            scan_in,     // read once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]            scan_out
);

  // Scan chains are stitched in the layout, which rewires these outputs
  assign scan_out = '0;

  // CORE RESET
  logic rst_n;

  arlb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_n)
  );

  // LINK RECEIVE
  logic [3:0] cong_count;
  cong_t      cong_entries [PEND_SLOTS-1];
  logic       cong_pop;
  logic       ack_valid;
  ack_t       ack_data;
  logic       ack_ready;

  arlb_link_rx u_link_rx (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .lnk_cong_valid (lnk_cong_valid),
    .lnk_cong_ready (lnk_cong_ready),
    .lnk_ack_valid  (lnk_ack_valid),
    .lnk_ack_ready  (lnk_ack_ready),
    .lnk_cong_data  (lnk_cong_data),
    .lnk_ack_data   (lnk_ack_data),
    .cong_count     (cong_count),
    .cong_entries   (cong_entries),
    .cong_pop       (cong_pop),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_ready      (ack_ready)
  );

  // CONFIGURATION
  logic [19:0]                 head_address;
  logic                        head_register;
  logic                        head_writable;
  logic                        head_entry;
  logic [31:0]                 head_read_data;
  logic                        register_write;
  logic [15:0]                 register_write_data;
  logic                        sweep_enable;
  logic [15:0]                 sweep_interval;
  logic [5:0]                  stale_age;
  logic [7:0]                  default_cost;
  logic [4:0]                  inflight_shift;
  logic [3:0][3:0]             weight;
  logic [3:0][15:0]            bias;
  logic [PATHS-1:0]            path_mask;
  logic [PATHS-1:0][23:0]      inflight;
  logic [PATHS-1:0][11:0]      inflight_term;
  logic                        stat_cong_applied;
  logic                        stat_cong_dropped;
  logic [3:0]                  stat_ack_runs;
  logic [3:0]                  stat_ack_errors;
  logic                        stat_credit_underflow;
  logic                        stat_credit_dropped;
  logic [LANES-1:0]            outcome_valid;
  logic [LANES-1:0][2:0]       outcome_status;
  logic [LANES-1:0][2:0]       outcome_path;
  logic [LANES-1:0][15:0]      outcome_length;

  arlb_config #(.LANES(LANES)) u_config (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .head_address          (head_address),
    .write_valid           (register_write),
    .write_data            (register_write_data),
    .inflight              (inflight),
    .outcome_valid         (outcome_valid),
    .outcome_status        (outcome_status),
    .stat_cong_applied     (stat_cong_applied),
    .stat_cong_dropped     (stat_cong_dropped),
    .stat_ack_runs         (stat_ack_runs),
    .stat_ack_errors       (stat_ack_errors),
    .stat_credit_dropped   (stat_credit_dropped),
    .stat_credit_underflow (stat_credit_underflow),
    .head_register         (head_register),
    .head_writable         (head_writable),
    .head_entry            (head_entry),
    .head_read_data        (head_read_data),
    .sweep_enable          (sweep_enable),
    .sweep_interval        (sweep_interval),
    .stale_age             (stale_age),
    .default_cost          (default_cost),
    .inflight_shift        (inflight_shift),
    .weight                (weight),
    .bias                  (bias),
    .path_mask             (path_mask)
  );

  // TABLE WRITER
  logic             cfg_entry_valid;
  logic [2:0]       cfg_entry_path;
  logic [9:0]       cfg_entry_group;
  entry_t           cfg_entry_data;
  logic             cfg_entry_ready;
  logic [PATHS-1:0] writer_access [LANES];
  logic             writer_we;
  logic [7:0]       writer_row;
  logic [63:0]      writer_data [PATHS];
  logic [63:0]      writer_read [PATHS];
  logic             writer_claim;
  pend_t            pending [PEND_SLOTS];
  logic             path_init_done;
  logic [1:0]       config_accepted;
  logic             config_issued;

  arlb_table_writer #(.LANES(LANES)) u_table_writer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cfg_entry_valid   (cfg_entry_valid),
    .cfg_entry_path    (cfg_entry_path),
    .cfg_entry_group   (cfg_entry_group),
    .cfg_entry_data    (cfg_entry_data),
    .cfg_entry_ready   (cfg_entry_ready),
    .config_accepted   (config_accepted),
    .config_issued     (config_issued),
    .cong_count        (cong_count),
    .cong_entries      (cong_entries),
    .cong_pop          (cong_pop),
    .sweep_enable      (sweep_enable),
    .sweep_interval    (sweep_interval),
    .stale_age         (stale_age),
    .default_cost      (default_cost),
    .bank_access       (writer_access),
    .bank_we           (writer_we),
    .bank_row          (writer_row),
    .bank_wr_data      (writer_data),
    .bank_rd_data      (writer_read),
    .writer_claim      (writer_claim),
    .pending           (pending),
    .init_done         (path_init_done),
    .stat_cong_applied (stat_cong_applied),
    .stat_cong_dropped (stat_cong_dropped)
  );

  // INTAKE
  logic                      seq_init_done;
  logic                      pair_ready;
  logic                      issue;
  logic [LANES-1:0]          issue_valid;
  logic [LANES-1:0][127:0]   issue_desc;
  logic                      issue_config_ok;
  logic                      issue_config_entry;

  arlb_intake #(.LANES(LANES)) u_intake (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_ready          (desc_ready),
    .path_init_done      (path_init_done),
    .seq_init_done       (seq_init_done),
    .pair_ready          (pair_ready),
    .writer_claim        (writer_claim),
    .head_register       (head_register),
    .head_writable       (head_writable),
    .head_entry          (head_entry),
    .cfg_entry_ready     (cfg_entry_ready),
    .head_address        (head_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .cfg_entry_valid     (cfg_entry_valid),
    .cfg_entry_path      (cfg_entry_path),
    .cfg_entry_group     (cfg_entry_group),
    .cfg_entry_data      (cfg_entry_data),
    .issue               (issue),
    .issue_valid         (issue_valid),
    .issue_desc          (issue_desc),
    .issue_config_ok     (issue_config_ok),
    .issue_config_entry  (issue_config_entry),
    .config_accepted     (config_accepted),
    .config_issued       (config_issued)
  );

  // LANES AND THEIR PATH BANKS
  logic [LANES-1:0]          lane_req_valid;
  logic [LANES-1:0][9:0]     lane_req_message;
  logic [LANES-1:0]          lane_result_valid;
  logic [LANES-1:0][2:0]     lane_result_status;
  logic [LANES-1:0][2:0]     lane_result_path;
  logic [LANES-1:0]          lane_entry_valid;
  entry_t                    lane_entry [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                     bank_rd_en;
    logic [7:0]               bank_rd_row;
    logic [PATHS-1:0][63:0]   bank_rd_data;

    arlb_lane #(.CONFIG_LANE(l == 0 ? 1 : 0)) u_lane (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .issue_valid        (issue_valid[l]),
      .issue_desc         (issue_desc[l][39:0]),
      .issue_config_ok    (l == 0 ? issue_config_ok : 1'b0),
      .issue_config_entry (l == 0 ? issue_config_entry : 1'b0),
      .bank_rd_en         (bank_rd_en),
      .bank_rd_row        (bank_rd_row),
      .bank_rd_data       (bank_rd_data),
      .pending            (pending),
      .weight             (weight),
      .bias               (bias),
      .inflight_term      (inflight_term),
      .path_mask          (path_mask),
      .req_valid          (lane_req_valid[l]),
      .req_message        (lane_req_message[l]),
      .result_valid       (lane_result_valid[l]),
      .result_status      (lane_result_status[l]),
      .result_path        (lane_result_path[l]),
      .result_entry_valid (lane_entry_valid[l]),
      .result_entry       (lane_entry[l]),
      .outcome_valid      (outcome_valid[l]),
      .outcome_status     (outcome_status[l]),
      .outcome_path       (outcome_path[l]),
      .outcome_length     (outcome_length[l])
    );

    for (genvar p = 0; p < PATHS; p++) begin : g_bank
      arlb_path_ram u_bank (
        .clk       (clk_core),
        .rd_en     (bank_rd_en),
        .rd_row    (bank_rd_row),
        .wr_access (writer_access[l][p]),
        .wr_we     (writer_we),
        .wr_row    (writer_row),
        .wr_data   (writer_data[p]),
        .rd_data   (bank_rd_data[p])
      );
    end

    if (l == 0) begin : g_writer_read
      for (genvar p = 0; p < PATHS; p++) begin : g_path
        assign writer_read[p] = bank_rd_data[p];
      end
    end
  end

  // SEQUENCE UNIT
  logic [3:0]                  req_slot;
  logic [SEQ_BANKS-1:0]        res_valid;
  logic [SEQ_BANKS-1:0][3:0]   res_slot;
  logic [SEQ_BANKS-1:0][1:0]   res_lanes;
  logic [SEQ_BANKS-1:0][15:0]  res_seq;

  arlb_seq #(.LANES(LANES)) u_seq (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_valid       (lane_req_valid),
    .req_message     (lane_req_message),
    .req_slot        (req_slot),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_lanes       (res_lanes),
    .res_seq         (res_seq),
    .ack_valid       (ack_valid),
    .ack_data        (ack_data),
    .ack_ready       (ack_ready),
    .init_done       (seq_init_done),
    .stat_ack_runs   (stat_ack_runs),
    .stat_ack_errors (stat_ack_errors)
  );

  // IN-FLIGHT COUNTERS
  logic credit_valid;

  assign credit_valid = ack_valid & ack_ready & ack_data.credit_valid;

  arlb_inflight #(.LANES(LANES)) u_inflight (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .outcome_valid         (outcome_valid),
    .outcome_status        (outcome_status),
    .outcome_path          (outcome_path),
    .outcome_length        (outcome_length),
    .credit_valid          (credit_valid),
    .credit_path           (ack_data.path),
    .credit_bytes          (ack_data.bytes),
    .inflight_shift        (inflight_shift),
    .inflight              (inflight),
    .inflight_term         (inflight_term),
    .stat_credit_underflow (stat_credit_underflow),
    .stat_credit_dropped   (stat_credit_dropped)
  );

  // PAIR QUEUE AND OUTPUT
  logic [LANES-1:0][159:0] dec_lanes;

  arlb_pair_queue #(.LANES(LANES)) u_pair_queue (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .issue              (issue),
    .issue_valid        (issue_valid),
    .issue_desc         (issue_desc),
    .issue_read_data    (head_read_data),
    .result_valid       (lane_result_valid[0]),
    .result_status      (lane_result_status),
    .result_path        (lane_result_path),
    .result_entry_valid (lane_entry_valid[0]),
    .result_entry       (lane_entry[0]),
    .res_valid          (res_valid),
    .res_slot           (res_slot),
    .res_lanes          (res_lanes),
    .res_seq            (res_seq),
    .dec_ready          (dec_ready),
    .pair_ready         (pair_ready),
    .req_slot           (req_slot),
    .dec_valid          (dec_valid),
    .dec_data           (dec_lanes)
  );

  assign dec_data = dec_lanes;

endmodule
