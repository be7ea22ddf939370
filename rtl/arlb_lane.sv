// Decision lane from the bank lookup to the chosen path.
module arlb_lane
  import arlb_pkg::*;
#(
  parameter bit CONFIG_LANE = 1'b1     // lane 0 carries config descriptors
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // ISSUE
  input  logic                           issue_valid,
  input  logic [39:0]                    issue_desc,       // route fields of the descriptor
  input  logic                           issue_config_ok,
  /* verilator lint_off UNUSEDSIGNAL */  // read by the config lane only
  input  logic                           issue_config_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // PATH BANKS
  output logic                           bank_rd_en,
  output logic [7:0]                     bank_rd_row,
  input  logic [PATHS-1:0][63:0]         bank_rd_data,

  // PENDING WRITES
  input  pend_t                          pending [PEND_SLOTS],

  // COST TERMS
  input  logic [3:0][3:0]                weight,
  input  logic [3:0][15:0]               bias,
  input  logic [PATHS-1:0][11:0]         inflight_term,
  input  logic [PATHS-1:0]               path_mask,

  // SEQUENCE REQUEST
  output logic                           req_valid,
  output logic [9:0]                     req_message,

  // RESULT TO THE PAIR QUEUE
  output logic                           result_valid,
  output logic [2:0]                     result_status,
  output logic [2:0]                     result_path,
  output logic                           result_entry_valid,
  output entry_t                         result_entry,

  // OUTCOME
  output logic                           outcome_valid,
  output logic [2:0]                     outcome_status,
  output logic [2:0]                     outcome_path,
  output logic [15:0]                    outcome_length
);

  localparam int PAIRS = PATHS * (PATHS - 1) / 2;

  // Index of the path pair (i, j), i < j, in the compare vectors.
  function automatic int pair_index(input int i, input int j);
    return i * PATHS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [1:0]  issue_kind;
  logic [1:0]  issue_class;
  logic [9:0]  issue_group;
  logic [9:0]  issue_message;
  logic [15:0] issue_length;

  assign issue_kind    = issue_desc[1:0];
  assign issue_class   = issue_desc[3:2];
  assign issue_group   = issue_desc[13:4];
  assign issue_message = issue_desc[23:14];
  assign issue_length  = issue_desc[39:24];

  // BANK LOOKUP
  // The row comes from the intake's head entry, which is a flop, so the macro
  // address pins are driven from registers.
  assign bank_rd_en  = issue_valid && !issue_kind[0];
  assign bank_rd_row = issue_group[9:2];

  // STAGE I: ISSUE REGISTERS
  logic       s1_valid;
  logic       s1_route;
  logic       s1_lookup;
  logic [2:0] s1_status;
  logic [1:0] s1_class;
  logic [9:0] s1_group;
  logic [9:0] s1_message;     // address [19:10] of a config descriptor
  logic [15:0] s1_length;
  logic [2:0] issue_status;

  always_comb begin
    case (issue_kind)
      KIND_ROUTE:  issue_status = ST_ROUTED;
      KIND_CFG_WR: issue_status = issue_config_ok ? ST_WR_DONE : ST_BAD_ADDR;
      KIND_CFG_RD: issue_status = issue_config_ok ? ST_RD_DATA : ST_BAD_ADDR;
      default:     issue_status = ST_BAD_KIND;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_route      <= issue_kind == KIND_ROUTE;
    s1_lookup     <= !issue_kind[0];
    s1_status     <= issue_status;
    s1_class      <= issue_class;
    s1_group      <= issue_group;
    s1_message    <= issue_message;
    s1_length     <= issue_length;
  end

  // STAGE I+1: READ REGISTERS
  // Every issued lookup loads its read registers one edge after the read,
  // because the macro output is lost once the table writer drives the next
  // address. Nothing behind the issue edge ever stalls.
  logic [PATHS-1:0][63:0] read_data;
  logic       s2_valid;
  logic       s2_route;
  logic [2:0] s2_status;
  logic [1:0] s2_class;
  logic [9:0] s2_group;
  logic [9:0] s2_message;
  logic [15:0] s2_length;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_lookup) begin
      read_data <= bank_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_route      <= s1_route;
    s2_status     <= s1_status;
    s2_class      <= s1_class;
    s2_group      <= s1_group;
    s2_message    <= s1_message;
    s2_length     <= s1_length;
  end

  // ENTRY SELECT AND FORWARDING
  entry_t read_entry [PATHS];
  entry_t merged     [PATHS];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      read_entry[p] = entry_t'(read_data[p][16*s2_group[1:0] +: 16]);
    end
  end

  arlb_forward u_forward (
    .group      (s2_group),
    .read_entry (read_entry),
    .pending    (pending),
    .merged     (merged)
  );

  // PATH MASK
  // A masked path drops out of a route descriptor's candidates. A config read
  // of a path entry keeps the stored valid bit, since s2_route is low for it.
  entry_t usable [PATHS];
  logic   usable_any;

  always_comb begin
    usable_any = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      usable[p]       = merged[p];
      usable[p].valid = merged[p].valid && !(s2_route && path_mask[p]);
      usable_any      = usable_any || usable[p].valid;
    end
  end

  // STAGE I+2: CANDIDATES AND SEQUENCE REQUEST
  entry_t     candidate [PATHS];
  logic       s3_valid;
  logic       s3_route;
  logic [2:0] s3_status;
  logic [1:0] s3_class;
  logic [15:0] s3_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      s3_valid  <= s2_valid;
      req_valid <= s2_valid && s2_route && usable_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate     <= usable;
    req_message   <= s2_message;
    s3_route      <= s2_route;
    s3_status     <= s2_status;
    s3_class      <= s2_class;
    s3_length     <= s2_length;
  end

  // COST
  logic [3:0]              class_weight;
  logic [15:0]             class_bias;
  logic [PATHS-1:0][11:0]  cost_next;

  assign class_weight = weight[s3_class];
  assign class_bias   = bias[s3_class];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [11:0] product;
      logic [7:0]  path_bias;
      logic [13:0] sum;

      product   = class_weight * candidate[p].cost;
      path_bias = candidate[p].minimal ? class_bias[7:0] : class_bias[15:8];
      sum       = {2'b00, product} + {2'b00, inflight_term[p]} + {6'd0, path_bias};
      cost_next[p] = sum > 14'(COST_MAX) ? 12'(COST_MAX) : sum[11:0];
    end
  end

  // STAGE I+3: COST REGISTERS
  logic [PATHS-1:0][11:0] cost;
  logic [PATHS-1:0]       cost_valid;
  logic       s4_valid;
  logic       s4_route;
  logic [2:0] s4_status;
  logic [15:0] s4_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost          <= cost_next;
    s4_route      <= s3_route;
    s4_status     <= s3_status;
    s4_length     <= s3_length;
    for (int p = 0; p < PATHS; p++) begin
      cost_valid[p] <= candidate[p].valid;
    end
  end

  // COMPARE MATRIX
  logic [PAIRS-1:0] less_next;
  logic [PAIRS-1:0] equal_next;

  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      for (int j = i + 1; j < PATHS; j++) begin
        less_next[pair_index(i, j)]  = cost[i] < cost[j];
        equal_next[pair_index(i, j)] = cost[i] == cost[j];
      end
    end
  end

  // STAGE I+4: COMPARE REGISTERS
  // The argmin is split here. The pairwise compares are registered, and the
  // pointer only enters the last few gates before I+5, so the pointer loop
  // closes within one cycle.
  logic [PAIRS-1:0] less;
  logic [PAIRS-1:0] equal;
  logic [PATHS-1:0] choice_valid;
  logic       s5_valid;
  logic       s5_route;
  logic [2:0] s5_status;
  logic [15:0] s5_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    less          <= less_next;
    equal         <= equal_next;
    choice_valid  <= cost_valid;
    s5_route      <= s4_route;
    s5_status     <= s4_status;
    s5_length     <= s4_length;
  end

  // ENTRY READ
  // A config read of a path entry takes the merged candidate of its path from
  // the candidate registers and carries it beside the choice.
  logic   s5_entry_read;
  entry_t s5_entry;

  if (CONFIG_LANE) begin : g_entry_read
    logic [4:1] entry_read;        // by stage
    logic [2:0] s3_entry_path;
    entry_t     s4_entry;
    entry_t     entry_selected;

    always_comb begin
      entry_selected = '0;
      for (int p = 0; p < PATHS; p++) begin
        if (s3_entry_path == 3'(p)) begin
          entry_selected = candidate[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      entry_read    <= {entry_read[3:1], issue_kind == KIND_CFG_RD && issue_config_entry};
      s5_entry_read <= entry_read[4];
      s3_entry_path <= s2_message[2:0];
      s4_entry      <= entry_selected;
      s5_entry      <= s4_entry;
    end
  end else begin : g_no_entry_read
    assign s5_entry_read = 1'b0;
    assign s5_entry      = '0;
  end

  // ROTATING PRIORITY
  // Path i wins a tie against a later path j unless the pointer lies in (i, j].
  logic [2:0]       pointer;
  logic [PATHS-1:0] winner;
  logic [2:0]       winner_path;
  logic             any_valid;
  logic             routed;

  always_comb begin
    logic [PATHS-1:0][PATHS-1:0] beats;

    beats = '1;
    for (int i = 0; i < PATHS; i++) begin
      for (int j = i + 1; j < PATHS; j++) begin
        logic first_wins_tie;
        logic lower;
        logic same;

        first_wins_tie = !(pointer > 3'(i) && pointer <= 3'(j));
        lower          = less[pair_index(i, j)];
        same           = equal[pair_index(i, j)];
        beats[i][j] = choice_valid[i] && (!choice_valid[j] || lower || (same && first_wins_tie));
        beats[j][i] = choice_valid[j] && (!choice_valid[i] || (!lower && !same) || (same && !first_wins_tie));
      end
    end

    winner_path = '0;
    for (int i = 0; i < PATHS; i++) begin
      winner[i] = &beats[i];
      if (winner[i]) begin
        winner_path = winner_path | 3'(i);
      end
    end
  end

  assign any_valid = |choice_valid;
  assign routed    = s5_valid && s5_route && any_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (routed) begin
      pointer <= winner_path == 3'(PATHS - 1) ? 3'd0 : winner_path + 3'd1;
    end
  end

  // RESULT
  assign result_valid       = s5_valid;
  assign result_status      = !s5_route ? s5_status : any_valid ? ST_ROUTED : ST_NOPATH;
  assign result_path        = routed ? winner_path : 3'd0;
  assign result_entry_valid = s5_valid && s5_entry_read;
  assign result_entry       = s5_entry;

  // STAGE I+5: OUTCOME REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    outcome_status <= result_status;
    outcome_path   <= result_path;
    outcome_length <= s5_length;
  end

endmodule
