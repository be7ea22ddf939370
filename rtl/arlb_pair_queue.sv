// Pair slots from issue to assembly, and the output skids of both lanes.
module arlb_pair_queue
  import arlb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // ISSUE
  input  logic                                       issue,
  input  logic [LANES-1:0]                           issue_valid,
  input  logic [LANES-1:0][127:0]                    issue_desc,
  input  logic [31:0]                                issue_read_data,  // register read of lane 0
  output logic                                       pair_ready,
  output logic [$clog2(PAIR_SLOTS)-1:0]              req_slot,

  // LANE RESULTS AT I+5
  input  logic                                       result_valid,        // lane 0, so every pair
  input  logic [LANES-1:0][2:0]                      result_status,
  input  logic [LANES-1:0][2:0]                      result_path,
  input  logic                                       result_entry_valid,  // lane 0
  input  entry_t                                     result_entry,

  // SEQUENCE RESULTS
  input  logic [SEQ_BANKS-1:0]                       res_valid,
  input  logic [SEQ_BANKS-1:0][$clog2(PAIR_SLOTS)-1:0] res_slot,
  input  logic [SEQ_BANKS-1:0][1:0]                  res_lanes,
  input  logic [SEQ_BANKS-1:0][15:0]                 res_seq,

  // DECORATED OUTPUT
  output logic [LANES-1:0]                           dec_valid,
  input  logic [LANES-1:0]                           dec_ready,
  output logic [LANES-1:0][159:0]                    dec_data
);

  localparam int SLOT_W = $clog2(PAIR_SLOTS);

  // SLOT STORAGE
  logic [LANES-1:0][127:0] slot_desc     [PAIR_SLOTS];
  logic [LANES-1:0]        slot_lane     [PAIR_SLOTS];   // lane holds a descriptor
  logic [LANES-1:0][2:0]   slot_status   [PAIR_SLOTS];
  logic [LANES-1:0][2:0]   slot_path     [PAIR_SLOTS];
  logic [LANES-1:0][15:0]  slot_seq      [PAIR_SLOTS];
  logic [LANES-1:0]        slot_have     [PAIR_SLOTS];   // sequence result stored
  logic [PAIR_SLOTS-1:0]   slot_plus_one;                // lane 1 takes res_seq + 1
  logic [PAIR_SLOTS-1:0]   slot_filled;                  // lane results written

  // POINTERS AND CREDITS
  logic [SLOT_W-1:0] alloc_slot;
  logic [SLOT_W-1:0] fill_slot;
  logic [SLOT_W-1:0] head_slot;
  logic [SLOT_W:0]   used;
  logic              assemble;

  logic [SLOT_W:0]   used_next;

  assign used_next = used + {{SLOT_W{1'b0}}, issue} - {{SLOT_W{1'b0}}, assemble};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      fill_slot  <= '0;
      head_slot  <= '0;
      used       <= '0;
      pair_ready <= 1'b0;
    end else begin
      alloc_slot <= alloc_slot + SLOT_W'(issue);
      fill_slot  <= fill_slot + SLOT_W'(result_valid);
      head_slot  <= head_slot + SLOT_W'(assemble);
      used       <= used_next;
      pair_ready <= used_next < (SLOT_W+1)'(PAIR_SLOTS);
    end
  end

  // SLOT OF THE SEQUENCE REQUEST
  logic [SLOT_W-1:0] issued_slot;
  logic [SLOT_W-1:0] read_slot;

  always_ff @(posedge clk) begin
    issued_slot <= alloc_slot;
    read_slot   <= issued_slot;
    req_slot    <= read_slot;
  end

  // DESCRIPTORS AT ISSUE
  logic [LANES-1:0][127:0] store_desc;

  always_comb begin
    store_desc = issue_desc;
    if (issue_desc[0][1:0] == KIND_CFG_RD) begin
      store_desc[0][63:32] = issue_read_data;
    end
  end

  // SEQUENCE RESULT MATCH
  logic [SEQ_BANKS-1:0][PAIR_SLOTS-1:0] res_target;

  always_comb begin
    for (int b = 0; b < SEQ_BANKS; b++) begin
      res_target[b] = '0;
      res_target[b][res_slot[b]] = res_valid[b];
    end
  end

  // SLOT UPDATE
  for (genvar s = 0; s < PAIR_SLOTS; s++) begin : g_slot
    logic [LANES-1:0]       result_hit;
    logic [LANES-1:0][15:0] result_seq;
    logic                   result_plus_one;

    always_comb begin
      result_hit      = '0;
      result_seq      = '0;
      result_plus_one = 1'b0;
      for (int b = 0; b < SEQ_BANKS; b++) begin
        for (int l = 0; l < LANES; l++) begin
          if (res_target[b][s] && res_lanes[b][l]) begin
            result_hit[l] = 1'b1;
            result_seq[l] = result_seq[l] | res_seq[b];
          end
        end
        if (res_target[b][s] && res_lanes[b][1]) begin
          result_plus_one = result_plus_one | res_lanes[b][0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue && alloc_slot == SLOT_W'(s)) begin
        slot_desc[s] <= store_desc;
        slot_lane[s] <= issue_valid;
      end else if (result_entry_valid && fill_slot == SLOT_W'(s)) begin
        slot_desc[s][0][47:32] <= result_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (result_valid && fill_slot == SLOT_W'(s)) begin
        slot_status[s] <= result_status;
        slot_path[s]   <= result_path;
      end
    end

    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (issue && alloc_slot == SLOT_W'(s)) begin
          slot_have[s][l] <= 1'b0;
        end else if (result_hit[l]) begin
          slot_have[s][l] <= 1'b1;
          slot_seq[s][l]  <= result_seq[l];
        end
      end
      if (result_hit[LANES-1]) begin
        slot_plus_one[s] <= LANES > 1 && result_plus_one;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_filled[s] <= 1'b0;
      end else if (result_valid && fill_slot == SLOT_W'(s)) begin
        slot_filled[s] <= 1'b1;
      end else if (assemble && head_slot == SLOT_W'(s)) begin
        slot_filled[s] <= 1'b0;
      end
    end
  end

  // HEAD BYPASS
  // A result presented in the cycle that the head pair needs it is taken
  // straight into assembly, so an uncontended pair reaches the skid at I+6.
  logic [LANES-1:0]       bypass_hit;
  logic [LANES-1:0][15:0] bypass_seq;
  logic                   bypass_plus_one;

  always_comb begin
    bypass_hit      = '0;
    bypass_seq      = '0;
    bypass_plus_one = 1'b0;
    for (int b = 0; b < SEQ_BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (res_target[b][head_slot] && res_lanes[b][l]) begin
          bypass_hit[l] = 1'b1;
          bypass_seq[l] = bypass_seq[l] | res_seq[b];
        end
      end
      if (res_target[b][head_slot] && res_lanes[b][1]) begin
        bypass_plus_one = bypass_plus_one | res_lanes[b][0];
      end
    end
  end

  // ASSEMBLY
  logic [LANES-1:0]        skid_room;
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0][159:0] assembled;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic        needs_seq;
      logic        have_seq;
      logic [15:0] seq;
      decoration_t decoration;

      needs_seq    = slot_lane[head_slot][l] && slot_status[head_slot][l] == ST_ROUTED;
      have_seq     = slot_have[head_slot][l];
      lane_done[l] = !needs_seq || have_seq || bypass_hit[l];

      seq = have_seq ? slot_seq[head_slot][l] : bypass_seq[l];
      if (l == 1) begin
        seq = seq + 16'((have_seq ? slot_plus_one[head_slot] : bypass_plus_one));
      end

      decoration             = '0;
      decoration.status      = slot_status[head_slot][l];
      decoration.path        = slot_path[head_slot][l];
      decoration.seq         = needs_seq ? seq : 16'd0;
      assembled[l]           = {decoration, slot_desc[head_slot][l]};
    end
  end

  assign assemble = slot_filled[head_slot] && &lane_done && &skid_room;

  // OUTPUT SKIDS
  // Room is judged from the skid's own state and never from dec_ready, so the
  // ready input lands on the skid registers alone.
  for (genvar l = 0; l < LANES; l++) begin : g_skid
    logic         head_valid;
    logic         spare_valid;
    logic [159:0] head_data;
    logic [159:0] spare_data;
    logic         push;
    logic         pop;

    assign push         = assemble && slot_lane[head_slot][l];
    assign pop          = head_valid && dec_ready[l];
    assign skid_room[l] = !spare_valid;
    assign dec_valid[l] = head_valid;
    assign dec_data[l]  = head_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid  <= 1'b0;
        spare_valid <= 1'b0;
      end else if (pop || !head_valid) begin
        head_valid  <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else begin
        spare_valid <= spare_valid || push;
      end
    end

    always_ff @(posedge clk) begin
      if ((pop || !head_valid) && (spare_valid || push)) begin
        head_data <= spare_valid ? spare_data : assembled[l];
      end
      if (push && head_valid && (spare_valid || !pop)) begin
        spare_data <= assembled[l];
      end
    end
  end

endmodule
