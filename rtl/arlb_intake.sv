// In-order descriptor queue that forms pairs and decides their issue.
module arlb_intake
  import arlb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // DESCRIPTOR PORT
  input  logic [1:0]              desc_valid,
  output logic                    desc_ready,
  input  logic [255:0]            desc_data,

  // ISSUE CONDITIONS
  input  logic                    path_init_done,
  input  logic                    seq_init_done,
  input  logic                    pair_ready,       // pair queue has a free slot
  input  logic                    writer_claim,

  // CONFIG DECODE
  output logic [19:0]             head_address,
  input  logic                    head_register,
  input  logic                    head_writable,
  input  logic                    head_entry,

  // CONFIG WRITES
  output logic                    register_write,
  output logic [15:0]             register_write_data,
  output logic                    cfg_entry_valid,
  output logic [2:0]              cfg_entry_path,
  output logic [9:0]              cfg_entry_group,
  output entry_t                  cfg_entry_data,
  input  logic                    cfg_entry_ready,

  // ISSUE TO THE LANES AND THE PAIR QUEUE
  output logic                    issue,
  output logic [LANES-1:0]        issue_valid,
  output logic [LANES-1:0][127:0] issue_desc,
  output logic                    issue_config_ok,  // lane 0: address fits its kind
  output logic                    issue_config_entry,

  // CONFIG WRITE ORDER
  output logic [1:0]              config_accepted,  // config writes accepted at this edge
  output logic                    config_issued     // a config write issues at this edge
);

  localparam int DEPTH = 8;

  // The queue shifts towards entry 0, so the head pair and the bank row
  // addresses always come straight from flops.
  logic [DEPTH-1:0][127:0] entry;
  logic [3:0]              count;

  // HEAD DECODE
  logic [1:0] head_kind;
  logic [1:0] next_kind;
  logic       head_pairable;
  logic       next_pairable;
  logic       head_config_write;
  logic       pair_second;

  assign head_kind         = entry[0][1:0];
  assign next_kind         = entry[1][1:0];
  assign head_pairable     = head_kind == KIND_ROUTE || head_kind == KIND_RESERVED;
  assign next_pairable     = next_kind == KIND_ROUTE || next_kind == KIND_RESERVED;
  assign head_config_write = head_kind == KIND_CFG_WR;
  assign pair_second       = LANES > 1 && count >= 4'd2 && head_pairable && next_pairable;

  // ISSUE DECISION
  // A config write issues only after two edges without issue, so that a
  // register write or a forwarded entry never reaches a descriptor accepted
  // ahead of it.
  logic [1:0] recent_issue;
  logic       issue_open;
  logic       lanes_quiet;

  assign issue_open  = count != 4'd0 && pair_ready && !writer_claim;
  assign lanes_quiet = recent_issue == 2'b00;

  assign cfg_entry_valid = issue_open && head_config_write && head_entry && lanes_quiet;
  assign issue           = issue_open
                        && (!head_config_write || (lanes_quiet && (!head_entry || cfg_entry_ready)));

  always_comb begin
    issue_valid    = '0;
    issue_valid[0] = issue;
    if (LANES > 1) begin
      issue_valid[LANES-1] = issue && pair_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_issue <= 2'b00;
    end else begin
      recent_issue <= {recent_issue[0], issue};
    end
  end

  // HEAD TO CONFIG AND LANES
  assign head_address        = entry[0][23:4];
  assign register_write      = issue && head_config_write && head_writable;
  assign register_write_data = entry[0][47:32];
  assign cfg_entry_path      = entry[0][16:14];
  assign cfg_entry_group     = entry[0][13:4];
  assign cfg_entry_data      = entry_t'(entry[0][47:32]);

  assign issue_config_ok    = head_config_write ? (head_writable || head_entry) : (head_register || head_entry);
  assign issue_config_entry = head_entry;

  // CONFIG WRITE ORDER
  assign config_accepted = desc_ready ? {1'b0, desc_valid[0] && desc_data[1:0] == KIND_CFG_WR}
                                      + {1'b0, desc_valid[1] && desc_data[129:128] == KIND_CFG_WR} : 2'd0;
  assign config_issued   = issue && head_config_write;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_desc[l] = entry[l];
    end
  end

  // QUEUE UPDATE
  logic [1:0]   pop_count;
  logic [1:0]   push_count;
  logic [3:0]   kept;
  logic [3:0]   count_next;
  logic [127:0] first_new;

  assign pop_count  = !issue ? 2'd0 : pair_second ? 2'd2 : 2'd1;
  assign push_count = desc_ready ? {1'b0, desc_valid[0]} + {1'b0, desc_valid[1]} : 2'd0;
  assign kept       = count - {2'b00, pop_count};
  assign count_next = kept + {2'b00, push_count};
  assign first_new  = desc_valid[0] ? desc_data[127:0] : desc_data[255:128];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [127:0] one_down;
    logic [127:0] two_down;

    if (i + 2 < DEPTH) begin : g_two
      assign one_down = entry[i+1];
      assign two_down = entry[i+2];
    end else if (i + 1 < DEPTH) begin : g_one
      assign one_down = entry[i+1];
      assign two_down = entry[i+1];
    end else begin : g_none
      assign one_down = entry[i];
      assign two_down = entry[i];
    end

    always_ff @(posedge clk) begin
      if (4'(i) < kept) begin
        if (pop_count == 2'd1) begin
          entry[i] <= one_down;
        end else if (pop_count == 2'd2) begin
          entry[i] <= two_down;
        end
      end else if (4'(i) == kept && push_count != 2'd0) begin
        entry[i] <= first_new;
      end else if (4'(i) == kept + 4'd1 && push_count == 2'd2) begin
        entry[i] <= desc_data[255:128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // DESCRIPTOR READY
  // This flop alone is cleared asynchronously, so desc_ready falls as soon as
  // the core reset is asserted. The same reset is synchronous everywhere else.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= path_init_done && seq_init_done && count_next <= 4'(DEPTH - 2);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
