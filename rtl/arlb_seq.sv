// Sequence unit: eight window banks, each with its request queue and read-modify-write pipeline.
module arlb_seq
  import arlb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            req_valid,
  input  logic [LANES-1:0][9:0]       req_message,
  input  logic [3:0]                  req_slot,

  output logic [SEQ_BANKS-1:0]        res_valid,
  output logic [SEQ_BANKS-1:0][3:0]   res_slot,
  output logic [SEQ_BANKS-1:0][1:0]   res_lanes,
  output logic [SEQ_BANKS-1:0][15:0]  res_seq,

  input  logic                        ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ack_t                        ack_data,   // the credit part is for the in-flight counters
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        ack_ready,

  output logic                        init_done,
  output logic [3:0]                  stat_ack_runs,
  output logic [3:0]                  stat_ack_errors
);

  localparam int SLOT_BITS = $clog2(PAIR_SLOTS);

  // Stored word. Bit p of outstanding stands for the number in [next_seq - 32, next_seq) that is
  // p modulo 32, so oldest_seq is not stored: it is the first set bit at or after next_seq.
  typedef struct packed {
    logic [31:0] outstanding;
    logic [15:0] spare;
    logic [15:0] next_seq;
  } word_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           lanes;
    logic                 same;       // both lanes, one message
  } entry_t;

  function automatic logic [31:0] from_position(input logic [4:0] position);
    logic [31:0] mask;
    for (int p = 0; p < 32; p++) begin
      mask[p] = (p >= position);
    end
    return mask;
  endfunction

  // positions first, first + 1, ... up to but not including last, modulo 32
  function automatic logic [31:0] circle(input logic [4:0] first, input logic [4:0] last);
    return from_position(first) ^ from_position(last) ^ {32{first > last}};
  endfunction

  function automatic logic [1:0] lowest(input logic [1:0] lanes);
    return {lanes[1] & ~lanes[0], lanes[0]};
  endfunction

  // LANE INPUTS
  logic [1:0]      lane_valid;
  logic [1:0][9:0] lane_message;

  assign lane_valid[0] = req_valid[0];
  assign lane_message[0] = req_message[0];

  if (LANES > 1) begin : g_two_lanes
    assign lane_valid[1] = req_valid[1];
    assign lane_message[1] = req_message[1];
  end else begin : g_one_lane
    assign lane_valid[1] = 1'b0;
    assign lane_message[1] = '0;
  end

  logic [1:0][2:0] lane_bank;
  logic [1:0][6:0] lane_row;
  logic            same_message;

  assign lane_bank[0] = seq_bank(lane_message[0]);
  assign lane_bank[1] = seq_bank(lane_message[1]);
  assign lane_row[0] = seq_row(lane_message[0]);
  assign lane_row[1] = seq_row(lane_message[1]);
  assign same_message = lane_message[0] == lane_message[1];

  // ROWS OF THE PAIRS IN FLIGHT
  logic [6:0] slot_row [PAIR_SLOTS][2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l]) begin
        slot_row[req_slot][l] <= lane_row[l];
      end
    end
  end

  // INIT SWEEP
  logic [6:0] init_row;
  logic       init_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_busy <= 1'b1;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // ACKNOWLEDGMENT STAGE
  // Every run is read in the cycle after it is popped, ahead of any request of its bank, so one
  // staging register is enough and the pop never has to wait after the init sweep.
  logic        ack_stage_valid;
  logic [2:0]  ack_stage_bank;
  logic [6:0]  ack_stage_row;
  logic [15:0] ack_stage_first;
  logic [5:0]  ack_stage_count;

  assign ack_ready = init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_stage_valid <= 1'b0;
    end else begin
      ack_stage_valid <= ack_valid & ack_ready & ack_data.run_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid & ack_ready) begin
      ack_stage_bank <= seq_bank(ack_data.message);
      ack_stage_row <= seq_row(ack_data.message);
      ack_stage_first <= ack_data.first_seq;
      ack_stage_count <= {1'b0, ack_data.count_minus_one} + 6'd1;
    end
  end

  // BANKS
  logic [SEQ_BANKS-1:0] bank_ack_done;
  logic [SEQ_BANKS-1:0] bank_ack_error;

  for (genvar b = 0; b < SEQ_BANKS; b++) begin : g_bank

    // INCOMING PAIR
    logic [1:0] in_lanes;
    logic       in_same;
    logic       in_any;

    assign in_lanes[0] = lane_valid[0] & (lane_bank[0] == 3'(b));
    assign in_lanes[1] = lane_valid[1] & (lane_bank[1] == 3'(b));
    assign in_same = in_lanes[0] & in_lanes[1] & same_message;
    assign in_any = |in_lanes;

    // REQUEST QUEUE
    // One entry per pair, so PAIR_SLOTS entries hold every request that can be outstanding.
    entry_t                 queue [PAIR_SLOTS];
    logic [SLOT_BITS-1:0]   head;
    logic [SLOT_BITS-1:0]   tail;
    logic [SLOT_BITS:0]     count;
    logic [SLOT_BITS-1:0]   cursor;                  // next entry to read
    logic [SLOT_BITS:0]     unread;                  // entries from cursor to tail
    logic [1:0]             issued;                  // lanes of the cursor entry already read
    logic [1:0]             done;                    // lanes of the head entry already served
    logic                   waiting;                 // head found its window full

    // PIPELINE REGISTERS
    logic                   p1_valid;
    logic [6:0]             p1_row;
    logic [1:0]             p1_req;
    logic [SLOT_BITS-1:0]   p1_slot;
    logic                   p1_ack;
    logic [15:0]            p1_first;
    logic [5:0]             p1_count;
    logic                   p1_wake;
    logic                   p1_hit1;
    logic                   p1_hit2;

    logic                   p2_valid;
    logic [6:0]             p2_row;
    logic [1:0]             p2_req;
    logic [SLOT_BITS-1:0]   p2_slot;
    logic                   p2_ack;
    logic [4:0]             p2_first;
    logic [5:0]             p2_count;
    logic                   p2_wake;
    logic                   p2_kill;
    logic                   p2_hit1;
    logic                   p2_hit2;
    word_t                  p2_word;
    logic [5:0]             p2_distance_low;         // next_seq - first of the source word, bits 5:0
    logic                   p2_distance_high_zero;   // bits 15:6 all zero
    logic                   p2_distance_high_ones;   // bits 15:6 all one

    logic                   p3_valid;
    word_t                  p3_word;
    logic [1:0]             p3_tried;
    logic [1:0]             p3_served;
    logic [1:0]             p3_given;
    logic [SLOT_BITS-1:0]   p3_slot;
    logic [15:0]            p3_seq;
    logic                   p3_wake;
    logic                   p3_ack;
    logic                   p3_error;

    word_t                  p4_word;

    // COMMIT OR REWIND
    logic [1:0]             head_lanes;
    logic [1:0]             done_next;
    logic                   commit;
    logic                   complete;
    logic                   fail;
    logic [SLOT_BITS-1:0]   head_now;
    logic [SLOT_BITS:0]     count_now;
    logic [SLOT_BITS-1:0]   cursor_now;
    logic [SLOT_BITS:0]     unread_now;
    logic [1:0]             issued_now;
    logic [1:0]             done_now;
    logic                   waiting_now;

    assign head_lanes = queue[head].lanes;
    assign commit = p3_valid & (|p3_tried);
    assign done_next = done | p3_served;
    assign complete = commit & (done_next == head_lanes);
    assign fail = commit & (|(p3_tried & ~p3_served));

    always_comb begin
      head_now = head;
      count_now = count;
      cursor_now = cursor;
      unread_now = unread;
      issued_now = issued;
      done_now = done;
      waiting_now = waiting;
      if (complete) begin
        head_now = head + 1'b1;
        count_now = count - 1'b1;
        done_now = '0;
      end else if (commit) begin
        done_now = done_next;
      end

      // A failed head is read again, with every younger request of the bank behind it.
      if (fail) begin
        cursor_now = head;
        unread_now = count;
        issued_now = done_next;
        waiting_now = ~p3_wake;
      end
    end

    // CANDIDATE REQUEST
    entry_t     cursor_entry;
    entry_t     candidate_entry;
    logic       candidate_valid;
    logic [1:0] candidate_lanes;
    logic [6:0] candidate_row;
    logic [1:0] remaining;

    assign cursor_entry = queue[cursor_now];

    always_comb begin
      candidate_valid = 1'b0;
      candidate_entry = cursor_entry;
      candidate_row = '0;
      if (unread_now != '0) begin
        candidate_valid = 1'b1;
      end else if (in_any) begin
        candidate_valid = 1'b1;
        candidate_entry.slot = req_slot;
        candidate_entry.lanes = in_lanes;
        candidate_entry.same = in_same;
      end

      remaining = candidate_entry.lanes & ~issued_now;
      candidate_lanes = candidate_entry.same ? remaining : lowest(remaining);

      if (unread_now != '0) begin
        candidate_row = candidate_lanes[0] ? slot_row[candidate_entry.slot][0] : slot_row[candidate_entry.slot][1];
      end else begin
        candidate_row = candidate_lanes[0] ? lane_row[0] : lane_row[1];
      end
    end

    // ISSUE
    // An acknowledgment always goes first. A request of the same row is read with it, which is
    // also how a waiting head is served again.
    logic       ack_here;
    logic       take_request;
    logic       read_en;
    logic [6:0] read_row;
    logic [1:0] issued_next;
    logic       advance;

    assign ack_here = ack_stage_valid & (ack_stage_bank == 3'(b)) & ~init_busy;
    assign take_request = candidate_valid & ~init_busy
                        & (ack_here ? (candidate_row == ack_stage_row) : ~waiting_now);
    assign read_en = ack_here | take_request;
    assign read_row = ack_here ? ack_stage_row : candidate_row;
    assign issued_next = issued_now | candidate_lanes;
    assign advance = take_request & (issued_next == candidate_entry.lanes);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        cursor <= '0;
        unread <= '0;
        issued <= '0;
        done <= '0;
        waiting <= 1'b0;
      end else begin
        head <= head_now;
        done <= done_now;
        waiting <= waiting_now & ~take_request;
        tail <= tail + SLOT_BITS'(in_any);
        count <= count_now + (SLOT_BITS + 1)'(in_any);
        cursor <= cursor_now + SLOT_BITS'(advance);
        unread <= unread_now + (SLOT_BITS + 1)'(in_any) - (SLOT_BITS + 1)'(advance);
        if (advance) begin
          issued <= '0;
        end else if (take_request) begin
          issued <= issued_next;
        end else begin
          issued <= issued_now;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_any) begin
        queue[tail] <= '{slot: req_slot, lanes: in_lanes, same: in_same};
      end
    end

    // MACRO
    logic [63:0] read_data;
    logic        write_en;
    logic [6:0]  write_row;
    word_t       write_word;
    word_t       result_word;

    assign write_en = init_busy | p2_valid;
    assign write_row = init_busy ? init_row : p2_row;
    assign write_word = init_busy ? '0 : result_word;

    arlb_seq_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (read_en),
      .rd_row  (read_row),
      .rd_data (read_data),
      .wr_en   (write_en),
      .wr_row  (write_row),
      .wr_data (write_word)
    );

    // READ STAGE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p1_valid <= 1'b0;
      end else begin
        p1_valid <= read_en;
      end
    end

    // The results still being written one and two cycles from now are forwarded, so the read of
    // the same row, stale or unknown, is never used.
    always_ff @(posedge clk) begin
      if (read_en) begin
        p1_row <= read_row;
        p1_req <= take_request ? candidate_lanes : 2'b00;
        p1_slot <= candidate_entry.slot;
        p1_ack <= ack_here;
        p1_first <= ack_stage_first;
        p1_count <= ack_stage_count;
        p1_wake <= 1'b0;
        p1_hit1 <= p1_valid & (p1_row == read_row);
        p1_hit2 <= p2_valid & (p2_row == read_row);
      end
    end

    // WORD STAGE
    /* verilator lint_off UNUSEDSIGNAL */
    word_t       execute_in;                         // spare bits unread
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] source_next;
    logic [15:0] source_distance;

    assign source_next = p1_hit1 ? execute_in.next_seq
                       : p1_hit2 ? p3_word.next_seq
                       : read_data[15:0];
    assign source_distance = source_next - p1_first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p2_valid <= 1'b0;
      end else begin
        p2_valid <= p1_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (p1_valid) begin
        p2_row <= p1_row;
        p2_req <= p1_req;
        p2_slot <= p1_slot;
        p2_ack <= p1_ack;
        p2_first <= p1_first[4:0];
        p2_count <= p1_count;
        p2_wake <= p1_wake | (ack_here & (ack_stage_row == p1_row) & (|p1_req));
        p2_kill <= fail;
        p2_hit1 <= p1_hit1;
        p2_hit2 <= p1_hit2;
        p2_word <= read_data;
        p2_distance_low <= source_distance[5:0];
        p2_distance_high_zero <= source_distance[15:6] == '0;
        p2_distance_high_ones <= source_distance[15:6] == '1;
      end
    end

    // EXECUTE STAGE
    logic [1:0]  previous_given;
    logic [6:0]  distance_sum;
    logic [5:0]  distance;
    logic        in_range;
    logic [31:0] run_positions;
    logic [31:0] window_positions;
    logic [31:0] clear;
    logic [31:0] kept;
    logic        run_error;
    logic [1:0]  request;
    logic [4:0]  position0;
    logic [4:0]  position1;
    logic        free0;
    logic        free1;
    logic [1:0]  served;
    logic [1:0]  given;
    logic [31:0] set_bits;

    assign execute_in = p2_hit1 ? p3_word
                      : p2_hit2 ? p4_word
                      : p2_word;

    // Distance from first to next_seq, corrected by the numbers that the forwarded result gave.
    assign previous_given = p2_hit1 ? p3_given : 2'd0;
    assign distance_sum = {1'b0, p2_distance_low} + {5'd0, previous_given};
    assign distance = distance_sum[5:0];
    assign in_range = (distance_sum[6] ? p2_distance_high_ones : p2_distance_high_zero) & (distance != '0);

    assign run_positions = (p2_count == 6'd32) ? '1 : circle(p2_first, p2_first + p2_count[4:0]);

    // Numbers of the run inside [next_seq - 32, next_seq). Those below oldest_seq are clear already.
    always_comb begin
      if (distance == 6'd32) begin
        window_positions = '1;
      end else if (distance < 6'd32) begin
        window_positions = circle(p2_first[4:0], execute_in.next_seq[4:0]);
      end else begin
        window_positions = ~circle(p2_first[4:0], execute_in.next_seq[4:0]);
      end
    end

    assign clear = (p2_ack & in_range) ? (run_positions & window_positions) : '0;
    assign kept = execute_in.outstanding & ~clear;
    assign run_error = ~(in_range & ({1'b0, distance} >= {1'b0, p2_count}) & (distance <= 6'd32))
                     | (|(run_positions & ~execute_in.outstanding));

    // Numbers next_seq and next_seq + 1 are free when their positions hold nothing after the run.
    // Positions of a set bit hold next_seq - 32 and next_seq - 31, and the run clears them when
    // the distance is 32 + i or 31 + i for i below its count.
    assign position0 = execute_in.next_seq[4:0];
    assign position1 = execute_in.next_seq[4:0] + 5'd1;
    assign free0 = ~execute_in.outstanding[position0]
                 | (p2_ack & in_range & distance[5] & ({1'b0, distance[4:0]} < p2_count));
    assign free1 = ~execute_in.outstanding[position1]
                 | (p2_ack & in_range & (distance >= 6'd31) & ((distance - 6'd31) < p2_count));

    assign request = (p2_kill | fail) ? 2'b00 : p2_req;

    always_comb begin
      served = 2'b00;
      if (request == 2'b11) begin
        served = {free0 & free1, free0};
      end else if (request != 2'b00) begin
        served = request & {2{free0}};
      end
      given = {1'b0, served[0]} + {1'b0, served[1]};
      set_bits = '0;
      if (served != 2'b00) begin
        set_bits[position0] = 1'b1;
      end
      if (served == 2'b11) begin
        set_bits[position1] = 1'b1;
      end
    end

    assign result_word.outstanding = kept | set_bits;
    assign result_word.spare = '0;
    assign result_word.next_seq = execute_in.next_seq + {14'd0, given};

    // RESULT STAGE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p3_valid <= 1'b0;
      end else begin
        p3_valid <= p2_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (p2_valid) begin
        p3_word <= result_word;
        p3_tried <= request;
        p3_served <= served;
        p3_given <= given;
        p3_slot <= p2_slot;
        p3_seq <= execute_in.next_seq;
        p3_wake <= p2_wake | (ack_here & (ack_stage_row == p2_row));
        p3_ack <= p2_ack;
        p3_error <= run_error;
      end
      if (p3_valid) begin
        p4_word <= p3_word;
      end
    end

    assign res_valid[b] = p3_valid & (|p3_served);
    assign res_slot[b] = 4'(p3_slot);
    assign res_lanes[b] = p3_served;
    assign res_seq[b] = p3_seq;
    assign bank_ack_done[b] = p3_valid & p3_ack;
    assign bank_ack_error[b] = p3_valid & p3_ack & p3_error;

  end

  // STATISTICS
  always_comb begin
    stat_ack_runs = '0;
    stat_ack_errors = '0;
    for (int b = 0; b < SEQ_BANKS; b++) begin
      stat_ack_runs = stat_ack_runs + 4'(bank_ack_done[b]);
      stat_ack_errors = stat_ack_errors + 4'(bank_ack_error[b]);
    end
  end

endmodule
