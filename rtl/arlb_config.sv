// Configuration registers, statistics counters and config address decode.
module arlb_config
  import arlb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // DECODE OF THE INTAKE HEAD
  input  logic [19:0]                      head_address,
  output logic                             head_register,    // defined register
  output logic                             head_writable,    // read-write register
  output logic                             head_entry,       // path entry of paths 0 to 5
  output logic [31:0]                      head_read_data,   // zero unless head_register

  // REGISTER WRITE AT ISSUE
  input  logic                             write_valid,      // writes head_address
  input  logic [15:0]                      write_data,

  // REGISTER VALUES
  output logic                             sweep_enable,
  output logic [15:0]                      sweep_interval,
  output logic [5:0]                       stale_age,
  output logic [7:0]                       default_cost,
  output logic [4:0]                       inflight_shift,
  output logic [3:0][3:0]                  weight,
  output logic [3:0][15:0]                 bias,
  output logic [PATHS-1:0]                 path_mask,        // paths taken out of the choice

  // READ-ONLY SOURCES
  input  logic [PATHS-1:0][INFLIGHT_W-1:0] inflight,
  input  logic [LANES-1:0]                 outcome_valid,
  input  logic [LANES-1:0][2:0]            outcome_status,
  input  logic                             stat_cong_applied,
  input  logic                             stat_cong_dropped,
  input  logic [3:0]                       stat_ack_runs,
  input  logic [3:0]                       stat_ack_errors,
  input  logic                             stat_credit_dropped,
  input  logic                             stat_credit_underflow
);

  // STATISTICS INDICES
  localparam int S_ROUTED    = 0;
  localparam int S_NOPATH    = 1;
  localparam int S_CONG_APPL = 2;
  localparam int S_CONG_DROP = 3;
  localparam int S_ACK_RUNS  = 4;
  localparam int S_ACK_ERR   = 5;
  localparam int S_UNDERFLOW = 6;
  localparam int S_CFG_ERR   = 7;

  logic [STAT_COUNT-1:0][31:0]  stat;

  // ADDRESS DECODE
  logic       low_page;
  logic [5:0] offset;
  logic       in_inflight;
  logic       in_stat;
  logic       in_revision;

  assign low_page      = head_address[19:6] == '0;
  assign offset        = head_address[5:0];
  assign head_writable = low_page && offset[5:4] == 2'd0 && (offset[3:2] != 2'd3 || offset[1:0] == 2'd0);
  assign in_inflight   = low_page && offset[5:3] == 3'd2 && offset[2:0] < 3'(PATHS);
  assign in_stat       = low_page && offset[5:3] == 3'd4;
  assign in_revision   = low_page && offset == A_REVISION[5:0];
  assign head_register = head_writable || in_inflight || in_stat || in_revision;
  assign head_entry    = head_address[19:16] == A_ENTRY_SPACE
                      && head_address[15:13] == 3'd0
                      && head_address[12:10] < 3'(PATHS);

  // REVISION
  logic [7:0] metal_revision;

  arlb_metal_revision #(.VALUE(METAL_REVISION)) u_metal_revision (
    .revision (metal_revision)
  );

  // READ MUX
  always_comb begin
    head_read_data = '0;
    if (in_inflight) begin
      for (int p = 0; p < PATHS; p++) begin
        if (offset[2:0] == 3'(p)) begin
          head_read_data[INFLIGHT_W-1:0] = inflight[p];
        end
      end
    end else if (in_stat) begin
      head_read_data = stat[offset[2:0]];
    end else if (in_revision) begin
      head_read_data[15:0] = {BASE_REVISION, metal_revision};
    end else if (head_writable) begin
      case (offset[3:2])
        2'd0: begin
          case (offset[1:0])
            2'd0: head_read_data[0]    = sweep_enable;
            2'd1: head_read_data[15:0] = sweep_interval;
            2'd2: head_read_data[15:0] = {default_cost, 2'b00, stale_age};
            default: head_read_data[4:0] = inflight_shift;
          endcase
        end
        2'd1:    head_read_data[3:0]  = weight[offset[1:0]];
        2'd2:    head_read_data[15:0] = bias[offset[1:0]];
        default: head_read_data[PATHS-1:0] = path_mask;
      endcase
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_enable     <= 1'b1;
      sweep_interval   <= 16'd268;
      stale_age        <= 6'd32;
      default_cost     <= 8'd255;
      inflight_shift   <= 5'd8;
      weight           <= {4{4'd1}};
      bias             <= {4{16'h1000}};
      path_mask        <= '0;
    end else if (write_valid && head_writable) begin
      case (offset[3:2])
        2'd0: begin
          case (offset[1:0])
            2'd0: sweep_enable     <= write_data[0];
            2'd1: sweep_interval <= write_data[15:0];
            2'd2: begin
              stale_age    <= write_data[5:0];
              default_cost <= write_data[15:8];
            end
            default: inflight_shift <= write_data[4:0];
          endcase
        end
        2'd1:    weight[offset[1:0]] <= write_data[3:0];
        2'd2:    bias[offset[1:0]]   <= write_data[15:0];
        default: path_mask           <= write_data[PATHS-1:0];
      endcase
    end
  end

  // OUTCOME COUNTS
  logic [1:0] routed_count;
  logic [1:0] nopath_count;
  logic [1:0] error_count;

  always_comb begin
    routed_count = '0;
    nopath_count = '0;
    error_count  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (outcome_valid[l]) begin
        if (outcome_status[l] == ST_ROUTED) routed_count = routed_count + 2'd1;
        if (outcome_status[l] == ST_NOPATH) nopath_count = nopath_count + 2'd1;
        if (outcome_status[l] == ST_BAD_KIND || outcome_status[l] == ST_BAD_ADDR) error_count = error_count + 2'd1;
      end
    end
  end

  // STATISTICS COUNTERS
  logic [STAT_COUNT-1:0][4:0] stat_add;

  always_comb begin
    stat_add              = '0;
    stat_add[S_ROUTED]    = {3'd0, routed_count};
    stat_add[S_NOPATH]    = {3'd0, nopath_count};
    stat_add[S_CONG_APPL] = {4'd0, stat_cong_applied};
    stat_add[S_CONG_DROP] = {4'd0, stat_cong_dropped};
    stat_add[S_ACK_RUNS]  = {1'b0, stat_ack_runs};
    stat_add[S_ACK_ERR]   = {1'b0, stat_ack_errors} + {4'd0, stat_credit_dropped};
    stat_add[S_UNDERFLOW] = {4'd0, stat_credit_underflow};
    stat_add[S_CFG_ERR]   = {3'd0, error_count};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat <= '0;
    end else begin
      for (int s = 0; s < STAT_COUNT; s++) begin
        stat[s] <= stat[s] + {27'd0, stat_add[s]};
      end
    end
  end

endmodule
