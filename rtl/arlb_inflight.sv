// Saturating in-flight byte counters, one per path.
module arlb_inflight
  import arlb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // DECISIONS FROM THE LANES
  input  logic [LANES-1:0]                 outcome_valid,
  input  logic [LANES-1:0][2:0]            outcome_status,
  input  logic [LANES-1:0][2:0]            outcome_path,
  input  logic [LANES-1:0][15:0]           outcome_length,

  // CREDIT OF A POPPED ACKNOWLEDGMENT
  input  logic                             credit_valid,
  input  logic [2:0]                       credit_path,
  input  logic [INFLIGHT_W-1:0]            credit_bytes,

  input  logic [4:0]                       inflight_shift,

  output logic [PATHS-1:0][INFLIGHT_W-1:0] inflight,
  output logic [PATHS-1:0][11:0]           inflight_term,  // min(4095, inflight >> shift)
  output logic                             stat_credit_underflow,
  output logic                             stat_credit_dropped
);

  localparam logic [INFLIGHT_W-1:0] COUNT_MAX = '1;

  // CREDIT REGISTER
  // The credit is registered here so that the counter adder starts from flops.
  // Its order against nearby decisions is free at the ports.
  logic                  credit_q_valid;
  logic [2:0]            credit_q_path;
  logic [INFLIGHT_W-1:0] credit_q_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q_valid <= 1'b0;
    end else begin
      credit_q_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_q_path  <= credit_path;
    credit_q_bytes <= credit_bytes;
  end

  // COUNTER UPDATE
  logic [PATHS-1:0][INFLIGHT_W-1:0] inflight_next;
  logic [PATHS-1:0]                 underflow;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [INFLIGHT_W:0]   added;
      logic [INFLIGHT_W:0]   credited;
      logic [INFLIGHT_W+1:0] total;

      added    = {1'b0, inflight[p]};
      credited = '0;
      for (int l = 0; l < LANES; l++) begin
        if (outcome_valid[l] && outcome_status[l] == ST_ROUTED && outcome_path[l] == 3'(p)) begin
          added = added + {9'd0, outcome_length[l]};
        end
      end
      if (credit_q_valid && credit_q_path == 3'(p)) begin
        credited = {1'b0, credit_q_bytes};
      end

      total        = {1'b0, added} - {1'b0, credited};
      underflow[p] = total[INFLIGHT_W+1];
      if (underflow[p]) begin
        inflight_next[p] = '0;
      end else if (total[INFLIGHT_W]) begin
        inflight_next[p] = COUNT_MAX;
      end else begin
        inflight_next[p] = total[INFLIGHT_W-1:0];
      end
    end
  end

  // COST TERM
  // The term is formed from the next counter value, so the lanes see it at the
  // same edge as the counter and no extra decision goes uncounted.
  logic [INFLIGHT_W-1:0] overflow_mask;
  logic [PATHS-1:0][11:0] term_next;

  assign overflow_mask = COUNT_MAX << ({1'b0, inflight_shift} + 6'd12);

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      if ((inflight_next[p] & overflow_mask) != '0) begin
        term_next[p] = '1;
      end else begin
        term_next[p] = 12'(inflight_next[p] >> inflight_shift);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight              <= '0;
      inflight_term         <= '0;
      stat_credit_underflow <= 1'b0;
      stat_credit_dropped   <= 1'b0;
    end else begin
      inflight              <= inflight_next;
      inflight_term         <= term_next;
      stat_credit_underflow <= |underflow;
      stat_credit_dropped   <= credit_q_valid && credit_q_path >= 3'(PATHS);
    end
  end

endmodule
