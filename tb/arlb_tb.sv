`timescale 1ns/1ps

module arlb_tb;
  import arlb_ref::*;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_link = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_link_n = 1'b1;
  logic [1:0]   desc_valid = '0;
  logic         desc_ready;
  logic [255:0] desc_data = '0;
  logic [1:0]   dec_valid;
  logic [1:0]   dec_ready = '0;
  logic [319:0] dec_data;
  logic         lnk_cong_valid = 1'b0;
  logic         lnk_cong_ready;
  logic [63:0]  lnk_cong_data = '0;
  logic         lnk_ack_valid = 1'b0;
  logic         lnk_ack_ready;
  logic [63:0]  lnk_ack_data = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  arlb dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .lnk_cong_valid (lnk_cong_valid),
    .lnk_cong_ready (lnk_cong_ready),
    .lnk_cong_data  (lnk_cong_data),
    .lnk_ack_valid  (lnk_ack_valid),
    .lnk_ack_ready  (lnk_ack_ready),
    .lnk_ack_data   (lnk_ack_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  localparam longint SAMPLE_AHEAD_PS = 20;   // outputs are sampled this long before each edge
  localparam longint DRIVE_LAG_PS   = 100;  // inputs change this long after each edge

  string      test_name;
  int         seed = 0;
  longint     core_period_ps = 0;
  longint     link_period_ps = 0;
  longint     core_start_ps = 0;
  longint     link_start_ps = 0;
  longint     core_edges = 0;
  longint     link_edges = 0;
  longint     max_cycles = 60000;
  event       core_pre;
  event       link_pre;
  rng         gen;
  arlb_model  model;
  int         errors = 0;

  // DESCRIPTOR STREAM
  desc_rec     stim_q [$];
  desc_rec     offer [2];                 // in acceptance order
  desc_rec     shown [2];                 // by slot
  bit          offer_live = 0;
  desc_rec     recs [int unsigned];
  desc_rec     proc_q [$];
  longint      next_serial = 0;
  int unsigned next_id = 1;
  longint      lane_serial [2];
  bit          hold [2];
  logic [159:0] hold_data [2];
  int          slot_mode = 0;            // 0 pairs, 1 random counts, 2 random counts with slot 1 alone
  bit          slot_one_next = 0;        // offer the next lone descriptor in slot 1
  int          ready_pct [2] = '{100, 100};
  longint      last_progress = 0;
  longint      outputs_total = 0;
  desc_rec     watch;

  // ROUTE GENERATOR
  bit          auto_desc = 0;
  int          gen_group_lo = 0;
  int          gen_group_hi = GROUPS - 1;
  int          gen_msg_mode = 0;         // 0 random, 1 single, 2 stride of eight
  int          gen_msg_lo = 0;
  int          gen_msg_hi = MESSAGES - 1;
  int          gen_stride = 0;
  int          gen_class = -1;
  int          gen_len_lo = 64;
  int          gen_len_hi = 4096;
  int          pct_write_reg = 0;
  int          pct_read_reg = 0;
  int          pct_write_entry = 0;
  int          pct_read_entry = 0;
  int          pct_mask = 0;
  int          read_entry_path = -1;
  int          mask_msg_next = 0;

  // LINK STREAMS
  logic [63:0] cong_q [$];
  logic [63:0] ack_q [$];
  bit          cong_live = 0;
  bit          ack_live = 0;
  int          note_every = 0;
  int          note_pct = 0;
  int          note_group_lo = 0;
  int          note_group_hi = GROUPS - 1;
  bit          note_bad_paths = 0;
  longint      last_note_a = 0;
  longint      last_ack_a = 0;
  logic [63:0] cong_mark = '0;
  logic [63:0] ack_mark = '0;
  longint      cong_mark_a = -1;
  longint      ack_mark_a = -1;

  // ACKNOWLEDGMENT GENERATOR
  bit          ack_auto = 0;
  int          ack_pct = 100;
  int          ag_first [int];
  int          ag_count [int];
  bit          ag_hold [int];
  int          ag_order [$];
  int          ag_urgent [$];            // messages with a quarter window unacknowledged
  longint      ag_credit [PATHS];

  // RESET STATE
  bit          core_acted = 0;
  bit          link_acted = 0;
  longint      known_core_samples = 0;      // samples at which control outputs were checked for X
  longint      known_link_samples = 0;
  bit          core_reset_seen_edge = 0;
  longint      core_release_edge = -1;
  longint      ready_edge = -1;             // desc_ready first seen high after the last core release
  longint      cong_ready_limit = -1;       // time by which lnk_cong_ready must have risen
  longint      ack_ready_limit = -1;
  longint      cong_low_a = -1;             // last link edge with lnk_cong_ready low outside a reset
  longint      ack_low_a = -1;
  longint      reset_assert_ps = 0;

  // RESETS ACROSS A CROSSING
  localparam int RESET_CORE = 0;
  localparam int RESET_BOTH = 1;
  localparam int RESET_LINK = 2;
  localparam int CROSS_NOTE = 0;
  localparam int CROSS_ACK  = 1;
  localparam int POP_EDGE   = 2;          // c0 + 2: the core side reads the word
  localparam int NOTE_WRITE_EDGE = 5;     // c0 + 5: written by an idle table writer
  localparam int ACK_WRITE_EDGE  = 6;     // c0 + 6: written by an idle sequence bank
  localparam int CROSS_TRIES = 3;
  int          crossing_hits [2][3][2][16];    // kind, reset, core or link edges, edges after the take
  int          crossing_tries [2][3][2][16];
  int          full_link_resets = 0;           // link resets while lnk_cong_ready was low for lack of room

  // THROUGHPUT
  bit          meas_on = 0;
  longint      meas_outputs = 0;
  longint      meas_cycles = 0;

  // SWEEP SPACING
  localparam int SPACING_STEPS  = 8;       // sweep steps timed from the power-up reset
  localparam int SPACING_WINDOW = 32;      // entry reads start this many cycles before a step is due

  // CROSSING QUEUES SEEN FROM THE LINK
  localparam int QUEUE_DEPTH = 8;
  longint      cong_taken = 0;              // words accepted since the last core reset
  longint      ack_taken = 0;
  bit          cong_was_ready = 0;
  bit          ack_was_ready = 0;
  longint      cong_first_fall = -1;        // words taken before the first fall after a core reset
  longint      ack_first_fall = -1;
  bit [15:0]   cong_full_at = '0;           // read positions at which a queue was seen full
  bit [15:0]   ack_full_at = '0;

  // FORWARDING SLOTS
  localparam int FORWARD_GROUP  = 900;   // path p, copy j: FORWARD_GROUP + 4 * p + j
  localparam int FORWARD_COPIES = 4;
  localparam int FORWARD_SLOTS  = 9;
  localparam int FORWARD_SWEEP  = 16;    // sweep interval while the slots are filled
  localparam int FORWARD_FILLER = 1016;  // groups 1016 to 1023 take notifications without lookups

  typedef struct {
    longint e0;
    longint take;
    int     group;
    int     path;
    bit     paired;                      // a pair of its group is accepted at c0 + 1
  } forward_note_t;

  class forward_lookup;
    desc_rec first;
    desc_rec second;
    bit      is_write = 1'b0;
    int      note = -1;
    longint  planned = -1;
    int      mode = 0;
    longint  issue = -1;
    int      slot = -1;
    bit      pressure = 1'b0;
    bit      counted = 1'b0;
  endclass

  bit            forward_on = 0;
  int            forward_mode = 0;        // 0 lookups at c0 + 1, 1 at c0, 2 none
  bit            forward_pressure = 0;
  bit            forward_drain = 0;
  forward_note_t forward_notes [$];
  bit            forward_sent [$];        // paired flag of each word not yet accepted
  int            forward_next_take = 0;
  int            forward_head = 0;
  int            forward_tallied = 0;
  longint        forward_last_take = -100;
  longint        forward_note_take = -100;
  bit            forward_last_write = 0;
  longint        forward_last_issue = -100;
  bit            forward_other_waits = 0;
  bit            forward_sweep_due = 0;
  longint        forward_sweep_edge = -1; // issue edge of the CTRL write that starts the sweep
  forward_lookup forward_items [$];
  int            forward_cost [PATHS][FORWARD_COPIES];
  int            forward_copy [PATHS];
  int            forward_message = 0;
  int            forward_hits [2][FORWARD_SLOTS][PATHS][2][2];   // kind, slot, path, lane, back-pressure
  bit            forward_issued [FORWARD_SLOTS][PATHS][2];       // slot, path, back-pressure
  int            forward_early = 0;

  // FRAME STATE
  longint        forward_frame = -1;      // edge of the notification take that opened the frame
  int            forward_frame_slot = -1;
  int            forward_frame_path = 0;
  int            forward_frame_configs = 0;
  bit            forward_frame_early = 0; // notification sent at the start of the frame
  bit            forward_frame_late = 0;  // notification still to be sent for slot 0
  bit            forward_frame_paired = 0;

  // TIME AND EDGES
  // The simulator drops the fraction of $realtime inside a cast, so the time goes through a real first.
  function automatic longint now_ps();
    real ns;
    ns = $realtime;
    return longint'(ns * 1000.0);
  endfunction

  task automatic delay_ps(longint ps);
    #(real'(ps) / 1000.0);
  endtask

  function automatic longint core_edge_after(longint t);
    if (t < core_start_ps) return 0;
    return (t - core_start_ps) / core_period_ps + 1;
  endfunction

  function automatic longint core_edge_time(longint n);
    return core_start_ps + n * core_period_ps;
  endfunction

  function automatic longint link_edge_time(longint n);
    return link_start_ps + n * link_period_ps;
  endfunction

  function automatic longint next_link_edge(longint t);
    if (t < link_start_ps) return link_start_ps;
    return link_edge_time((t - link_start_ps) / link_period_ps + 1);
  endfunction

  function automatic longint next_core_edge(longint t);
    return core_edge_time(core_edge_after(t));
  endfunction

  // REPORTING
  function automatic void mismatch(string what);
    errors++;
    if (errors <= 25) $display("MISMATCH %s t=%0.3f ns: %s", test_name, $realtime, what);
  endfunction

  task automatic finish_run();
    $display("arlb_tb: %0d descriptors out", outputs_total);
    $display("FIGURE cycles %0d", core_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("arlb_tb: %0d mismatches in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string why);
    mismatch(why);
    $display("%0d mismatches", errors);
    $display("BENCH FAIL");
    $error("arlb_tb: %s", why);
    $finish;
  endtask

  // CLOCKS
  task automatic run_core_clock();
    delay_ps(core_start_ps);
    forever begin
      clk_core = 1'b1;
      core_edges++;
      delay_ps(core_period_ps / 2);
      clk_core = 1'b0;
      delay_ps(core_period_ps - core_period_ps / 2 - SAMPLE_AHEAD_PS);
      -> core_pre;
      delay_ps(SAMPLE_AHEAD_PS);
    end
  endtask

  task automatic run_link_clock();
    delay_ps(link_start_ps);
    forever begin
      clk_link = 1'b1;
      link_edges++;
      delay_ps(link_period_ps / 2);
      clk_link = 1'b0;
      delay_ps(link_period_ps - link_period_ps / 2 - SAMPLE_AHEAD_PS);
      -> link_pre;
      delay_ps(SAMPLE_AHEAD_PS);
    end
  endtask

  // DESCRIPTOR BUILDERS
  function automatic desc_rec new_rec(logic [127:0] data);
    desc_rec r;
    r = new();
    r.id = next_id++;
    data[95:64] = gen.word();
    data[127:96] = r.id;
    r.data = data;
    return r;
  endfunction

  function automatic desc_rec make_route(int group, int message, int cls, int length);
    logic [127:0] d;
    d = '0;
    d[1:0] = KIND_ROUTE;
    d[3:2] = cls;
    d[13:4] = group;
    d[23:14] = message;
    d[39:24] = length;
    d[63:40] = gen.word();
    return new_rec(d);
  endfunction

  function automatic desc_rec make_config(int kind, int addr, logic [31:0] data);
    logic [127:0] d;
    logic [19:0]  a;
    a = addr;
    d = '0;
    d[1:0] = kind;
    d[3:2] = gen.below(4);
    d[13:4] = a[9:0];
    d[23:14] = a[19:10];
    d[31:24] = gen.below(256);
    d[63:32] = data;
    return new_rec(d);
  endfunction

  function automatic desc_rec route(int group, int message, int cls = 0, int length = 256);
    desc_rec r;
    r = make_route(group, message, cls, length);
    stim_q.push_back(r);
    return r;
  endfunction

  function automatic desc_rec cfg_write(int addr, logic [31:0] data);
    desc_rec r;
    r = make_config(KIND_WRITE, addr, data);
    stim_q.push_back(r);
    return r;
  endfunction

  function automatic desc_rec cfg_read(int addr);
    desc_rec r;
    r = make_config(KIND_READ, addr, gen.word());
    stim_q.push_back(r);
    return r;
  endfunction

  function automatic desc_rec expect_read(int addr, logic [31:0] value);
    desc_rec r;
    r = cfg_read(addr);
    r.exp_status = ST_READ;
    r.exp_read = 1'b1;
    r.exp_rdata = value;
    return r;
  endfunction

  function automatic desc_rec reserved_desc();
    desc_rec r;
    logic [127:0] d;
    d = {gen.word(), gen.word(), gen.word(), gen.word()};
    d[1:0] = KIND_RESERVED;
    r = new_rec(d);
    r.exp_status = ST_BAD_KIND;
    stim_q.push_back(r);
    return r;
  endfunction

  function automatic logic [31:0] entry_word(bit v, bit mn, int age, int cost);
    return {16'd0, v, mn, 6'(age), 8'(cost)};
  endfunction

  function automatic int gen_message();
    int m;
    case (gen_msg_mode)
      1: m = gen_msg_lo;
      2: begin
        m = (gen_msg_lo + 8 * gen_stride) % MESSAGES;
        gen_stride++;
      end
      default: m = gen.range(gen_msg_lo, gen_msg_hi);
    endcase
    return m;
  endfunction

  function automatic desc_rec gen_item();
    int pick;
    int addr;
    int cls;
    pick = gen.below(100);
    if (pick < pct_write_reg) begin
      case (gen.below(4))
        0: return make_config(KIND_WRITE, A_WEIGHT + gen.below(4), gen.below(16));
        1: return make_config(KIND_WRITE, A_BIAS + gen.below(4), gen.word());
        2: return make_config(KIND_WRITE, A_INFLIGHT_SHIFT, (gen.below(2) == 0) ? 31 : gen.range(2, 12));
        default: return make_config(KIND_WRITE, A_STAT + gen.below(8), gen.word());
      endcase
    end
    pick -= pct_write_reg;
    if (pick < pct_read_reg) begin
      case (gen.below(4))
        0: addr = A_INFLIGHT + gen.below(PATHS);
        1: addr = A_STAT + gen.below(8);
        2: addr = gen.below(12);
        default: addr = 'h28 + gen.below(64);
      endcase
      return make_config(KIND_READ, addr, gen.word());
    end
    pick -= pct_read_reg;
    if (pick < pct_write_entry) begin
      addr = entry_addr(gen.below(PATHS), gen.range(gen_group_lo, gen_group_hi));
      return make_config(KIND_WRITE, addr, entry_word(gen.chance(90), gen.below(2), gen.below(64), gen.below(256)));
    end
    pick -= pct_write_entry;
    if (pick < pct_read_entry) begin
      addr = entry_addr((read_entry_path >= 0) ? read_entry_path : gen.below(PATHS), gen.range(gen_group_lo, gen_group_hi));
      return make_config(KIND_READ, addr, gen.word());
    end
    pick -= pct_read_entry;
    if (pick < pct_mask) return mask_item();
    cls = (gen_class >= 0) ? gen_class : gen.below(4);
    return make_route(gen.range(gen_group_lo, gen_group_hi), gen_message(), cls, gen.range(gen_len_lo, gen_len_hi));
  endfunction

  // A read of PATH_MASK, or a write of one path, all but one, none, all, or a random word.
  function automatic desc_rec mask_item();
    logic [31:0] value;
    if (gen.chance(40)) return make_config(KIND_READ, A_PATH_MASK, gen.word());
    value = gen.word();
    case (gen.below(5))
      0: value[5:0] = 6'(1 << gen.below(PATHS));
      1: value[5:0] = ~6'(1 << gen.below(PATHS));
      2: value[5:0] = 6'd0;
      3: value[5:0] = 6'h3F;
      default: ;
    endcase
    return make_config(KIND_WRITE, A_PATH_MASK, value);
  endfunction

  // LINK WORDS
  function automatic logic [63:0] note_word(int group, int path, int cost);
    logic [63:0] w;
    w = {gen.word(), gen.word()};
    w[9:0] = group;
    w[12:10] = path;
    w[20:13] = cost;
    return w;
  endfunction

  function automatic logic [63:0] ack_word(bit run, int message, int first, int count,
                                           bit credit, int path, longint bytes);
    logic [63:0] w;
    w = '0;
    w[63:60] = gen.below(16);
    w[0] = run;
    w[10:1] = message;
    w[26:11] = first;
    w[31:27] = count - 1;
    w[32] = credit;
    w[35:33] = path;
    w[59:36] = bytes;
    return w;
  endfunction

  function automatic void note(int group, int path, int cost);
    cong_q.push_back(note_word(group, path, cost));
  endfunction

  // ACKNOWLEDGMENT GENERATOR
  function automatic void ag_clear();
    ag_first.delete();
    ag_count.delete();
    ag_order.delete();
    ag_urgent.delete();
    for (int p = 0; p < PATHS; p++) ag_credit[p] = 0;
  endfunction

  function automatic void ag_feed(int m, int seq, int path, longint bytes);
    ag_credit[path] += bytes;
    if (ag_count.exists(m) && ag_count[m] > 0 && ((ag_first[m] + ag_count[m]) & 'hFFFF) == seq) begin
      ag_count[m]++;
      if (ag_count[m] == WINDOW / 4) ag_urgent.push_back(m);
    end else begin
      ag_first[m] = seq;
      ag_count[m] = 1;
      ag_order.push_back(m);
    end
  endfunction

  function automatic bit ag_next(output logic [63:0] w);
    int m;
    int count;
    int best;
    bit run;
    bit credit;
    longint bytes;

    run = 1'b0;
    m = 0;
    count = 1;
    while (ag_urgent.size() > 0) begin
      m = ag_urgent.pop_front();
      if (ag_count.exists(m) && ag_count[m] > 0 && !ag_hold.exists(m)) begin
        count = (ag_count[m] > WINDOW) ? WINDOW : ag_count[m];
        run = 1'b1;
        break;
      end
    end
    for (int i = 0; i < ag_order.size() && !run; i++) begin
      if (ag_hold.exists(ag_order[i]) || !ag_count.exists(ag_order[i]) || ag_count[ag_order[i]] == 0) continue;
      m = ag_order[i];
      count = (ag_count[m] > WINDOW) ? WINDOW : ag_count[m];
      run = 1'b1;
      break;
    end

    best = 0;
    for (int p = 1; p < PATHS; p++)
      if (ag_credit[p] > ag_credit[best]) best = p;
    credit = ag_credit[best] > 0;
    bytes = (ag_credit[best] > INFLIGHT_MAX) ? INFLIGHT_MAX : ag_credit[best];
    if (!run && !credit) return 1'b0;

    w = ack_word(run, m, run ? ag_first[m] : gen.below(65536), count, credit, best, bytes);
    if (run) begin
      ag_first[m] = (ag_first[m] + count) & 'hFFFF;
      ag_count[m] -= count;
      if (ag_count[m] == 0) begin
        foreach (ag_order[i])
          if (ag_order[i] == m) begin
            ag_order.delete(i);
            break;
          end
        ag_count.delete(m);
        ag_first.delete(m);
      end
    end
    if (credit) ag_credit[best] -= bytes;
    return 1'b1;
  endfunction

  function automatic bit ag_busy();
    for (int p = 0; p < PATHS; p++)
      if (ag_credit[p] > 0) return 1'b1;
    foreach (ag_order[i])
      if (!ag_hold.exists(ag_order[i])) return 1'b1;
    return 1'b0;
  endfunction

  // SCOREBOARD
  function automatic void accept(desc_rec r, longint n);
    r.serial = next_serial++;
    r.acc_edge = n;
    r.acc_ps = core_edge_time(n);
    recs[r.id] = r;
    proc_q.push_back(r);
    last_progress = n;
  endfunction

  function automatic void directed_checks(desc_rec r);
    int status;
    status = int'(r.out[130:128]);
    if (r.exp_status >= 0 && status != r.exp_status)
      mismatch($sformatf("%s: directed status expected %0d got %0d", r.describe(), r.exp_status, status));
    if (r.exp_read && r.out[63:32] !== r.exp_rdata)
      mismatch($sformatf("%s: directed read expected 0x%08h got 0x%08h", r.describe(), r.exp_rdata, r.out[63:32]));
    if (r.exp_path >= 0 && (status != ST_ROUTED || int'(r.out[134:132]) != r.exp_path))
      mismatch($sformatf("%s: directed path expected %0d got status %0d path %0d", r.describe(), r.exp_path, status, r.out[134:132]));
    if (r.exp_seq >= 0 && (status != ST_ROUTED || int'(r.out[151:136]) != r.exp_seq))
      mismatch($sformatf("%s: directed sequence expected %0d got status %0d sequence %0d", r.describe(), r.exp_seq,
                         status, r.out[151:136]));
    if (status == ST_ROUTED && r.out[134:132] < PATHS && r.forbid_paths[r.out[134:132]])
      mismatch($sformatf("%s: path %0d must not be chosen here", r.describe(), r.out[134:132]));
  endfunction

  function automatic void try_process();
    desc_rec r;
    string err;
    while (proc_q.size() > 0 && proc_q[0].out_done) begin
      r = proc_q.pop_front();
      err = model.process(r);
      if (err != "") mismatch($sformatf("%s, output edge %0d lane %0d: %s", r.describe(), r.out_edge, r.lane, err));
      directed_checks(r);
      if (r.kind() == KIND_ROUTE && r.out[130:128] == ST_ROUTED && r.out[134:132] < PATHS)
        ag_feed(int'(r.data[23:14]), int'(r.out[151:136]), int'(r.out[134:132]), longint'(r.data[39:24]));
      recs.delete(r.id);
    end
  endfunction

  function automatic void take_output(int lane, logic [159:0] data, longint n);
    desc_rec r;
    int unsigned id;
    id = data[127:96];
    if (!recs.exists(id) || recs[id].out_done) begin
      mismatch($sformatf("lane %0d edge %0d: output id %0d was not accepted or left twice (data 0x%040h)", lane, n, id, data));
      return;
    end
    r = recs[id];
    r.out_done = 1'b1;
    r.out = data;
    r.lane = lane;
    r.out_edge = n;
    r.out_ps = core_edge_time(n);
    outputs_total++;
    last_progress = n;
    if (meas_on) meas_outputs++;

    if (r.serial <= lane_serial[lane] && lane_serial[lane] >= 0)
      mismatch($sformatf("%s: left lane %0d after serial %0d", r.describe(), lane, lane_serial[lane]));
    lane_serial[lane] = r.serial;
    if ((r.kind() == KIND_WRITE || r.kind() == KIND_READ) && lane != 0)
      mismatch($sformatf("%s: config descriptor left on lane %0d", r.describe(), lane));
    if (r.kind() == KIND_ROUTE && data[130:128] == ST_ROUTED && !model.seq_in_window(int'(r.data[23:14]), int'(data[151:136])))
      mismatch($sformatf("%s: sequence %0d left with a full window (oldest %0d)", r.describe(), data[151:136],
                         model.oldest_seq[r.data[23:14]]));
    if (watch != null && !watch.out_done && r.serial > watch.serial)
      mismatch($sformatf("%s: left ahead of waiting %s", r.describe(), watch.describe()));
    try_process();
  endfunction

  // Core reset drops every descriptor that had not left.
  function automatic void drop_outstanding();
    try_process();
    proc_q.delete();
    recs.delete();
    lane_serial[0] = -1;
    lane_serial[1] = -1;
    hold[0] = 1'b0;
    hold[1] = 1'b0;
    ag_clear();
    ack_q.delete();
    watch = null;
  endfunction

  // CORE SIDE
  task automatic core_sample();
    longint n;
    logic [159:0] data;
    n = core_edges;

    if (core_acted) known_core_samples++;
    if (core_acted && ($isunknown(desc_ready) || $isunknown(dec_valid)))
      mismatch($sformatf("edge %0d: desc_ready %b or dec_valid %b unknown", n, desc_ready, dec_valid));

    if (!rst_core_n) begin
      if (desc_ready !== 1'b0) mismatch($sformatf("edge %0d: desc_ready high in core reset", n));
      if (core_reset_seen_edge && dec_valid !== 2'b00) mismatch($sformatf("edge %0d: dec_valid high in core reset", n));
      core_reset_seen_edge = 1'b1;
      hold[0] = 1'b0;
      hold[1] = 1'b0;
      return;
    end

    if (core_release_edge >= 0) begin
      if (desc_ready === 1'b1) begin
        core_release_edge = -1;
        ready_edge = n;
      end else if (n - core_release_edge > 300) abort_run($sformatf("desc_ready still low %0d cycles after core reset", n - core_release_edge));
    end

    if (desc_ready === 1'b1 && offer_live) begin
      accept(offer[0], n);
      if (offer[1] != null) accept(offer[1], n);
      offer[0] = null;
      offer[1] = null;
      offer_live = 1'b0;
    end

    for (int l = 0; l < 2; l++) begin
      data = dec_data[160 * l +: 160];
      if (hold[l] && (dec_valid[l] !== 1'b1 || data !== hold_data[l]))
        mismatch($sformatf("edge %0d lane %0d: output changed while waiting (was id %0d)", n, l, hold_data[l][127:96]));
      hold[l] = 1'b0;
      if (dec_valid[l] === 1'b1) begin
        if ($isunknown(data)) mismatch($sformatf("edge %0d lane %0d: unknown bits in dec_data", n, l));
        if (recs.exists(data[127:96]) && recs[data[127:96]].shown_edge < 0) recs[data[127:96]].shown_edge = n - 1;
        if (dec_ready[l]) begin
          take_output(l, data, n);
        end else begin
          hold[l] = 1'b1;
          hold_data[l] = data;
        end
      end
    end

    if (meas_on) meas_cycles++;
    if (proc_q.size() > 0 && n - last_progress > 4000) abort_run($sformatf("no progress for 4000 cycles, %0d descriptors outstanding, oldest %s",
                                                                           proc_q.size(), proc_q[0].describe()));
    if (n > max_cycles) abort_run("cycle limit reached");
  endtask

  task automatic core_loop();
    forever begin
      @(core_pre);
      core_sample();
      @(posedge clk_core);
      delay_ps(DRIVE_LAG_PS);
      core_drive(!offer_live);
    end
  endtask

  function automatic void core_drive(bit fresh);
    int count;
    logic [255:0] data;

    if (auto_desc)
      while (stim_q.size() < 4) stim_q.push_back(gen_item());

    if (fresh) begin
      shown[0] = null;
      shown[1] = null;
      if (stim_q.size() > 0) begin
        count = (slot_mode == 0) ? 2 : gen.below(3);
        if (count > 0) begin
          shown[0] = stim_q.pop_front();
          if (count == 2 && stim_q.size() > 0) shown[1] = stim_q.pop_front();
          else if ((slot_mode == 2 && gen.chance(30)) || slot_one_next) begin
            slot_one_next = 1'b0;
            shown[1] = shown[0];
            shown[0] = null;
          end
        end
      end
      data = {gen.word(), gen.word(), gen.word(), gen.word(), gen.word(), gen.word(), gen.word(), gen.word()};
      if (shown[0] != null) data[127:0] = shown[0].data;
      if (shown[1] != null) data[255:128] = shown[1].data;
      desc_data <= data;
      desc_valid <= {shown[1] != null, shown[0] != null};
      offer[0] = (shown[0] != null) ? shown[0] : shown[1];
      offer[1] = (shown[0] != null) ? shown[1] : null;
      offer_live = (shown[0] != null) || (shown[1] != null);
    end

    for (int l = 0; l < 2; l++) dec_ready[l] <= gen.chance(ready_pct[l]);

    if (note_every > 0 && core_edges % note_every == 0) note(gen.range(note_group_lo, note_group_hi), gen.below(PATHS), gen.below(256));
    if (note_pct > 0 && gen.chance(note_pct))
      note(gen.range(note_group_lo, note_group_hi), note_bad_paths ? gen.below(8) : gen.below(PATHS), gen.below(256));
  endfunction

  // LINK SIDE
  function automatic void link_sample();
    longint n;
    longint a;
    bit in_reset;
    n = link_edges;
    a = link_edge_time(n);
    in_reset = !rst_link_n || !rst_core_n;

    if (link_acted) known_link_samples++;
    if (link_acted && ($isunknown(lnk_cong_ready) || $isunknown(lnk_ack_ready)))
      mismatch($sformatf("link edge %0d: lnk_cong_ready %b or lnk_ack_ready %b unknown", n, lnk_cong_ready, lnk_ack_ready));

    if (in_reset) begin
      if (lnk_cong_ready !== 1'b0 || lnk_ack_ready !== 1'b0)
        mismatch($sformatf("link edge %0d: link ready high in reset", n));
      cong_was_ready = 1'b0;
      ack_was_ready = 1'b0;
      return;
    end

    // A ready falls only for lack of room. A core reset empties both queues, so a queue has taken
    // at least eight words since then when its ready falls, and its read pointer is eight behind.
    if (cong_was_ready && lnk_cong_ready === 1'b0) begin
      if (cong_taken < QUEUE_DEPTH)
        mismatch($sformatf("link edge %0d: lnk_cong_ready fell after %0d words since the core reset", n, cong_taken));
      if (cong_first_fall < 0) cong_first_fall = cong_taken;
      cong_full_at[(cong_taken - QUEUE_DEPTH) % 16] = 1'b1;
    end
    if (ack_was_ready && lnk_ack_ready === 1'b0) begin
      if (ack_taken < QUEUE_DEPTH)
        mismatch($sformatf("link edge %0d: lnk_ack_ready fell after %0d words since the core reset", n, ack_taken));
      if (ack_first_fall < 0) ack_first_fall = ack_taken;
      ack_full_at[(ack_taken - QUEUE_DEPTH) % 16] = 1'b1;
    end
    cong_was_ready = lnk_cong_ready === 1'b1;
    ack_was_ready = lnk_ack_ready === 1'b1;

    if (cong_ready_limit < 0 && lnk_cong_ready !== 1'b1) cong_low_a = a;
    if (ack_ready_limit < 0 && lnk_ack_ready !== 1'b1) ack_low_a = a;
    if (cong_ready_limit >= 0) begin
      if (lnk_cong_ready === 1'b1) begin
        cong_ready_limit = -1;
      end else if (a > cong_ready_limit) begin
        mismatch($sformatf("link edge %0d: lnk_cong_ready not back after reset", n));
        cong_ready_limit = -1;
      end
    end
    if (ack_ready_limit >= 0) begin
      if (lnk_ack_ready === 1'b1) begin
        ack_ready_limit = -1;
      end else if (a > ack_ready_limit) begin
        mismatch($sformatf("link edge %0d: lnk_ack_ready not back after reset", n));
        ack_ready_limit = -1;
      end
    end

    if (lnk_cong_valid && lnk_cong_ready === 1'b1) begin
      cong_taken++;
      model.note_accept(a, core_edge_after(a), lnk_cong_data);
      if (forward_on) forward_note_accepted(a, lnk_cong_data);
      last_note_a = a;
      if (lnk_cong_data === cong_mark) cong_mark_a = a;
      cong_live = 1'b0;
    end
    if (lnk_ack_valid && lnk_ack_ready === 1'b1) begin
      ack_taken++;
      model.ack_accept(a, core_edge_after(a), lnk_ack_data);
      last_ack_a = a;
      if (lnk_ack_data === ack_mark) ack_mark_a = a;
      ack_live = 1'b0;
    end
  endfunction

  function automatic void link_drive();
    logic [63:0] w;
    if (!cong_live && cong_q.size() > 0) begin
      lnk_cong_data <= cong_q.pop_front();
      cong_live = 1'b1;
    end
    lnk_cong_valid <= cong_live;

    if (!ack_live) begin
      if (ack_q.size() > 0) begin
        lnk_ack_data <= ack_q.pop_front();
        ack_live = 1'b1;
      end else if (ack_auto && gen.chance(ack_pct) && ag_next(w)) begin
        lnk_ack_data <= w;
        ack_live = 1'b1;
      end
    end
    lnk_ack_valid <= ack_live;
  endfunction

  task automatic link_loop();
    forever begin
      @(link_pre);
      link_sample();
      @(posedge clk_link);
      delay_ps(DRIVE_LAG_PS);
      link_drive();
    end
  endtask

  // RESETS
  function automatic longint min_core_reset_ps();
    longint a;
    longint b;
    a = 4 * core_period_ps;
    b = 4 * link_period_ps;
    return ((a > b) ? a : b) + 10;
  endfunction

  function automatic longint min_link_reset_ps();
    return 4 * link_period_ps + 10;
  endfunction

  // A fall of rst_link_n keeps 470 ps ahead of the next link edge, 20 ps beyond the window in which the
  // interface leaves a link transfer outside its rules. A fall of rst_core_n alone is not held off,
  // because every transfer accepted after it is cleared.
  localparam longint LINK_FALL_CLEAR_PS = 470;   // link edges after a fall of rst_link_n
  localparam longint EDGE_AHEAD_PS = 30;         // edges after any change, past the sample 20 ps ahead
  localparam longint EDGE_AFTER_PS = 10;         // edges before any change

  function automatic bit reset_point(longint t, bit link_fall);
    longint core_next;
    longint link_next;
    core_next = next_core_edge(t);
    link_next = next_link_edge(t);
    if (link_fall && link_next - t < LINK_FALL_CLEAR_PS) return 1'b0;
    return core_next - t >= EDGE_AHEAD_PS && link_next - t >= EDGE_AHEAD_PS &&
           t - (core_next - core_period_ps) >= EDGE_AFTER_PS && t - (link_next - link_period_ps) >= EDGE_AFTER_PS;
  endfunction

  task automatic wait_reset_point(bit link_fall);
    while (!reset_point(now_ps(), link_fall)) delay_ps(7);
  endtask

  task automatic assert_resets(bit core, bit link);
    wait_reset_point(link);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_seen_edge = 1'b0;
      drop_outstanding();
      last_note_a = 0;
      last_ack_a = 0;
      cong_low_a = -1;
      ack_low_a = -1;
      cong_taken = 0;
      ack_taken = 0;
      cong_first_fall = -1;
      ack_first_fall = -1;
    end
    if (link) rst_link_n = 1'b0;
    reset_assert_ps = now_ps();
    cong_ready_limit = -1;
    ack_ready_limit = -1;
    delay_ps(1);
    if (core && desc_ready !== 1'b0) mismatch("desc_ready did not fall at once with rst_core_n");
    if (lnk_cong_ready !== 1'b0 || lnk_ack_ready !== 1'b0) mismatch("link readies did not fall at once with a reset");
  endtask

  task automatic release_resets(bit core, bit link);
    longint t;
    wait_reset_point(1'b0);
    t = now_ps();
    if (core) begin
      model.reset(t);
      rst_core_n = 1'b1;
      core_release_edge = core_edge_after(t);
      core_acted = 1'b1;
    end
    if (link) rst_link_n = 1'b1;
    if (rst_core_n && rst_link_n) begin
      // After a core release the link side waits for the synchronized core reset too.
      cong_ready_limit = t + (core ? 12 : 4) * link_period_ps;
      ack_ready_limit = cong_ready_limit;

      // A queue that was full before a link reset keeps its ready low until it has room, so the
      // limit then runs from the time by which the last word accepted before the reset is applied.
      // A queue counts as full when its ready was low outside a reset, or took a word just before it.
      if (!core) begin
        if (cong_low_a > reset_assert_ps - NOTE_SETTLE * core_period_ps || last_note_a > reset_assert_ps - 2 * link_period_ps)
          if (last_note_a + NOTE_SETTLE * core_period_ps + 4 * link_period_ps > cong_ready_limit)
            cong_ready_limit = last_note_a + NOTE_SETTLE * core_period_ps + 4 * link_period_ps;
        if (ack_low_a > reset_assert_ps - ACK_SETTLE * core_period_ps || last_ack_a > reset_assert_ps - 2 * link_period_ps)
          if (last_ack_a + (ACK_SETTLE + 1) * core_period_ps + 4 * link_period_ps > ack_ready_limit)
            ack_ready_limit = last_ack_a + (ACK_SETTLE + 1) * core_period_ps + 4 * link_period_ps;
      end
    end
    link_acted = 1'b1;
  endtask

  task automatic core_reset(longint length_ps = 0);
    assert_resets(1'b1, 1'b0);
    delay_ps((length_ps > 0) ? length_ps : min_core_reset_ps());
    release_resets(1'b1, 1'b0);
  endtask

  task automatic link_reset(longint length_ps = 0);
    assert_resets(1'b0, 1'b1);
    delay_ps((length_ps > 0) ? length_ps : min_link_reset_ps());
    release_resets(1'b0, 1'b1);
  endtask

  task automatic both_reset(longint length_ps = 0);
    assert_resets(1'b1, 1'b1);
    delay_ps((length_ps > 0) ? length_ps : min_core_reset_ps());
    release_resets(1'b1, 1'b1);
  endtask

  task automatic wait_until_ps(longint t);
    if (t > now_ps()) delay_ps(t - now_ps());
  endtask

  // RESETS IN EACH CYCLE OF A CROSSING
  // A case is the number of core edges, or of link edges, between the link edge a that takes the
  // word and the reset. The core cases run to one edge past the word's write in an idle block, and
  // the link cases to the latest link edge at which the ready can show the read of the word.

  function automatic int crossing_cases(int kind, int axis);
    if (axis == 1) return int'((POP_EDGE + 1) * core_period_ps / link_period_ps) + 4;
    return ((kind == CROSS_NOTE) ? NOTE_WRITE_EDGE : ACK_WRITE_EDGE) + 2;
  endfunction

  // Next case of a kind and reset still to reach, if any.
  function automatic bit crossing_next(int kind, int rst, output int axis, output int index);
    for (int x = 0; x < 2; x++)
      for (int c = 0; c < crossing_cases(kind, x); c++)
        if (crossing_hits[kind][rst][x][c] == 0 && crossing_tries[kind][rst][x][c] < CROSS_TRIES) begin
          axis = x;
          index = c;
          return 1'b1;
        end
    return 1'b0;
  endfunction

  // The first time inside the case at which a reset may fall, or -1.
  function automatic longint crossing_point(longint a, int rst, int axis, int index);
    longint c0;
    longint start;
    longint stop;
    c0 = core_edge_after(a);
    if (axis == 0) begin
      start = (index == 0) ? a : core_edge_time(c0 + index - 1);
      stop = core_edge_time(c0 + index);
    end else begin
      start = a + index * link_period_ps;
      stop = start + link_period_ps;
    end
    for (longint t = start + 20; t < stop; t += 7)
      if (t > now_ps() && reset_point(t, rst != RESET_CORE)) return t;
    return -1;
  endfunction

  function automatic void crossing_record(int kind, int rst, longint a, longint t);
    int k;
    int i;
    if (a < 0 || t <= a) return;
    k = int'(core_edge_after(t) - core_edge_after(a));
    i = int'((t - a) / link_period_ps);
    if (k < crossing_cases(kind, 0)) crossing_hits[kind][rst][0][k]++;
    if (i < crossing_cases(kind, 1)) crossing_hits[kind][rst][1][i]++;
  endfunction

  // For a reset ahead of c0 the word goes on the link so that the link edge that takes it leads the
  // next core edge by 300 ps or more.
  task automatic crossing_phase(int axis, int index);
    longint e;
    if (axis != 0 || index != 0) return;
    e = next_link_edge(now_ps()) + link_period_ps;
    for (int k = 0; k < 64 && next_core_edge(e) - e < 300; k++) e += link_period_ps;
    wait_until_ps(e - link_period_ps - 30);
    @(posedge clk_link);
  endtask

  task automatic crossing_reset(int kind, int rst, int axis, int index, longint a);
    longint t;
    crossing_tries[kind][rst][axis][index]++;
    t = crossing_point(a, rst, axis, index);
    if (t > 0) wait_until_ps(t);
    case (rst)
      RESET_CORE: core_reset();
      RESET_BOTH: both_reset();
      default:    link_reset();
    endcase
  endtask

  function automatic void crossing_report(string run, int rst);
    string name;
    string kind_name;
    int reached;
    int total;
    int resets;
    name = (rst == RESET_CORE) ? "rst_core_n" : (rst == RESET_BOTH) ? "rst_core_n with rst_link_n" : "rst_link_n";
    reached = 0;
    total = 0;
    resets = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int x = 0; x < 2; x++)
        for (int c = 0; c < crossing_cases(kind, x); c++) begin
          total++;
          resets += crossing_tries[kind][rst][x][c];
          if (crossing_hits[kind][rst][x][c] > 0) begin
            reached++;
          end else begin
            kind_name = (kind == CROSS_NOTE) ? "notification" : "acknowledgment";
            mismatch($sformatf("%s not asserted after exactly %0d %s edges of a%s %s crossing", name, c,
                               (x == 0) ? "core" : "link", (kind == CROSS_NOTE) ? "" : "n", kind_name));
          end
        end
    $display("%s: %s asserted in %0d of %0d cycles of a crossing (notification %0d core and %0d link, acknowledgment %0d core and %0d link) by %0d resets",
             run, name, reached, total, crossing_cases(CROSS_NOTE, 0), crossing_cases(CROSS_NOTE, 1),
             crossing_cases(CROSS_ACK, 0), crossing_cases(CROSS_ACK, 1), resets);
  endfunction

  // A link reset in a link cycle whose lnk_cong_ready is low for lack of room, so that after the
  // release the ready must wait until the core has read a word.
  task automatic link_reset_while_full(string run);
    longint seen;
    seen = -1;
    for (int k = 0; k < 4000 && seen < 0; k++) begin
      @(posedge clk_link);
      delay_ps(1);
      if (rst_core_n && rst_link_n && cong_ready_limit < 0 && lnk_cong_ready === 1'b0) seen = now_ps();
    end
    link_reset();
    if (seen >= 0 && next_link_edge(seen) > reset_assert_ps) full_link_resets++;
    else mismatch($sformatf("%s: link reset without a full notification queue", run));
  endtask

  task automatic wait_ready();
    while (core_release_edge >= 0 || desc_ready !== 1'b1) @(posedge clk_core);
  endtask

  // SEQUENCING
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic bit busy();
    return stim_q.size() > 0 || offer_live || proc_q.size() > 0 || cong_q.size() > 0 || cong_live ||
           ack_q.size() > 0 || ack_live || (ack_auto && ag_busy());
  endfunction

  task automatic wait_idle(int settle = 120);
    bit saved;
    saved = auto_desc;
    auto_desc = 1'b0;
    while (busy()) @(posedge clk_core);
    cycles(settle);
    model.fold_all();
    auto_desc = saved;
  endtask

  task automatic set_reg(int addr, logic [31:0] value);
    desc_rec r;
    r = cfg_write(addr, value);
    r.exp_status = ST_WRITTEN;
    wait_idle(10);
  endtask

  task automatic wait_out(desc_rec r);
    while (!r.out_done) @(posedge clk_core);
  endtask

  task automatic wait_link_quiet();
    while (cong_q.size() > 0 || cong_live || ack_q.size() > 0 || ack_live) @(posedge clk_link);
  endtask

  // A final read of every counter, exact once the block is quiet.
  task automatic audit();
    desc_rec r;
    wait_idle();
    for (int p = 0; p < PATHS; p++) r = expect_read(A_INFLIGHT + p, model.inflight_now(p));
    for (int s = 0; s < 8; s++) r = cfg_read(A_STAT + s);
    wait_idle(20);
  endtask

  task automatic stop_traffic();
    auto_desc = 1'b0;
    note_every = 0;
    note_pct = 0;
  endtask


  // DIRECTED AND RANDOM RUNS

  task automatic send_marked_note(int group, int path, int cost);
    cong_mark = note_word(group, path, cost);
    cong_mark_a = -1;
    cong_q.push_back(cong_mark);
    while (cong_mark_a < 0) @(posedge clk_link);
  endtask

  task automatic send_marked_ack(logic [63:0] w);
    ack_mark = w;
    ack_mark_a = -1;
    ack_q.push_back(w);
    while (ack_mark_a < 0) @(posedge clk_link);
  endtask

  function automatic void ag_take(int m, int count);
    ag_first[m] = (ag_first[m] + count) & 'hFFFF;
    ag_count[m] -= count;
  endfunction

  task automatic background(int groups, int msg_lo, int msg_hi);
    gen_group_lo = 0;
    gen_group_hi = groups - 1;
    gen_msg_mode = 0;
    gen_msg_lo = msg_lo;
    gen_msg_hi = msg_hi;
    note_group_lo = 0;
    note_group_hi = groups - 1;
    ack_auto = 1'b1;
    auto_desc = 1'b1;
  endtask

  task automatic measure(int mode, int first, output real rate);
    gen_msg_mode = mode;
    gen_msg_lo = first;
    gen_stride = 0;
    cycles(300);
    meas_outputs = 0;
    meas_cycles = 0;
    meas_on = 1'b1;
    cycles(1500);
    meas_on = 1'b0;
    rate = real'(meas_outputs) / real'(meas_cycles);
  endtask

  task automatic test_workload();
    desc_rec r;
    real random_rate;
    real single_rate;
    real stride_rate;
    real masked_rate;
    real lowest;
    int masked;
    ack_auto = 1'b1;
    note_every = 32;
    background(GROUPS, 0, MESSAGES - 1);
    measure(0, 0, random_rate);
    measure(1, 40, single_rate);
    measure(2, 3, stride_rate);

    // random messages with one path masked; the write lands in the warm-up
    masked = gen.below(PATHS);
    r = cfg_write(A_PATH_MASK, 1 << masked);
    r.exp_status = ST_WRITTEN;
    measure(0, 0, masked_rate);
    r = cfg_write(A_PATH_MASK, 0);
    r.exp_status = ST_WRITTEN;
    stop_traffic();
    audit();
    lowest = random_rate;
    if (single_rate < lowest) lowest = single_rate;
    if (stride_rate < lowest) lowest = stride_rate;
    if (masked_rate < lowest) lowest = masked_rate;
    $display("workload: random %0.3f, single message %0.3f, stride of eight %0.3f, path %0d masked %0.3f decisions per cycle",
             random_rate, single_rate, stride_rate, masked, masked_rate);
    $display("FIGURE decisions_per_cycle %0.2f", lowest);
  endtask

  task automatic test_latency();
    desc_rec first;
    desc_rec second;
    int worst;
    int latency;
    int late_pairs;
    int reserved_first;
    int reserved_second;
    set_reg(A_CTRL, 0);
    wait_idle(50);

    // lone descriptors, in slot 0 or slot 1
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      first = route(gen.below(GROUPS), 100 + 7 * i, i % 4, gen.range(64, 4096));
      slot_one_next = (i % 3 == 2);
      wait_idle(30);
      latency = int'(first.shown_edge - first.acc_edge);
      if (latency > worst) worst = latency;
      if (latency != 7) mismatch($sformatf("%s: presented %0d cycles after acceptance, not 7", first.describe(), latency));
    end

    // Pairs into an empty block: one message, messages 64 apart, random messages, and a reserved
    // descriptor. The interface gives seven cycles for a lone descriptor only, so a pair is held
    // to the eight cycles of the block's requirement and to one output edge, older on lane 0.
    late_pairs = 0;
    reserved_first = 0;
    reserved_second = 0;
    for (int i = 0; i < 16; i++) begin
      first = route(gen.below(GROUPS), 200 + i, 0, 512);
      if (i % 4 == 3) second = reserved_desc();
      else if (i % 4 == 0) second = route(gen.below(GROUPS), 200 + i, 1, 256);
      else if (i % 4 == 1) second = route(gen.below(GROUPS), 200 + i + 64 * gen.range(1, 12), 1, 256);
      else second = route(gen.below(GROUPS), gen.below(MESSAGES), 1, 256);
      wait_idle(30);
      latency = int'(first.shown_edge - first.acc_edge);
      if (latency == 8) late_pairs++;
      if (second.acc_edge != first.acc_edge) mismatch("a pair was not accepted in one transfer");
      if (latency < 7 || latency > 8)
        mismatch($sformatf("%s: pair presented %0d cycles after acceptance", first.describe(), latency));
      if (second.shown_edge != first.shown_edge || first.lane != 0 || second.lane != 1)
        mismatch($sformatf("%s: pair left at edges %0d and %0d on lanes %0d and %0d", first.describe(),
                           first.shown_edge, second.shown_edge, first.lane, second.lane));
      if (i % 4 == 3 && second.lane == 1 && first.lane == 0 && second.shown_edge == first.shown_edge) reserved_second++;
    end

    // A reserved descriptor ahead of a route in one transfer, so that it leaves on lane 0 beside it.
    for (int i = 0; i < 4; i++) begin
      first = reserved_desc();
      second = route(gen.below(GROUPS), 220 + i, 1, 256);
      wait_idle(30);
      latency = int'(first.shown_edge - first.acc_edge);
      if (second.acc_edge != first.acc_edge) mismatch("a pair was not accepted in one transfer");
      if (latency < 7 || latency > 8)
        mismatch($sformatf("%s: pair presented %0d cycles after acceptance", first.describe(), latency));
      if (second.shown_edge != first.shown_edge || first.lane != 0 || second.lane != 1)
        mismatch($sformatf("%s: pair left at edges %0d and %0d on lanes %0d and %0d", first.describe(),
                           first.shown_edge, second.shown_edge, first.lane, second.lane));
      else reserved_first++;
    end
    $display("latency: reserved descriptors on lane 1 beside a route on lane 0 in %0d of 4 pairs, on lane 0 beside a route on lane 1 in %0d of 4",
             reserved_second, reserved_first);
    if (reserved_second != 4 || reserved_first != 4) mismatch("a reserved descriptor was not paired with a route on each lane");

    // A config descriptor in one transfer with a route is processed alone, so both leave on lane 0.
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0) begin
        first = cfg_read(A_WEIGHT + i);
        second = route(gen.below(GROUPS), 400 + i);
      end else begin
        first = route(gen.below(GROUPS), 400 + i);
        second = cfg_read(A_BIAS + i);
      end
      wait_idle(30);
      if (first.lane != 0 || second.lane != 0 || second.shown_edge <= first.shown_edge)
        mismatch($sformatf("%s: config and route of one transfer left at edges %0d and %0d on lanes %0d and %0d",
                           first.describe(), first.shown_edge, second.shown_edge, first.lane, second.lane));
    end
    audit();
    $display("latency: %0d of 16 pairs presented after eight cycles", late_pairs);
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  task automatic test_regmap();
    desc_rec r;
    int rw [$];
    int bad [$];
    int group;
    int path;
    int config_errors;
    logic [31:0] value;
    logic [31:0] revision_writes [$];

    rw = '{A_CTRL, A_SWEEP_INTERVAL, A_AGING, A_INFLIGHT_SHIFT};
    revision_writes = '{32'd0, 32'hFFFF_FFFF, ~REVISION, REVISION ^ 32'h0000_00FF, gen.word()};
    for (int c = 0; c < 4; c++) rw.push_back(A_WEIGHT + c);
    for (int c = 0; c < 4; c++) rw.push_back(A_BIAS + c);

    // reset values
    foreach (rw[i]) r = expect_read(rw[i], reg_reset(rw[i]));
    r = expect_read(A_REVISION, REVISION);
    for (int p = 0; p < PATHS; p++) r = expect_read(A_INFLIGHT + p, 0);
    for (int s = 0; s < 8; s++) r = expect_read(A_STAT + s, 0);
    for (int k = 0; k < 12; k++) r = expect_read(entry_addr(k % PATHS, gen.below(GROUPS)), init_entry(k % PATHS));
    wait_idle(20);

    // read and write
    foreach (rw[i]) begin
      value = gen.word();
      r = cfg_write(rw[i], value);
      r.exp_status = ST_WRITTEN;
      r = expect_read(rw[i], value & reg_mask(rw[i]));
      r = cfg_write(rw[i], 32'hFFFF_FFFF);
      r = expect_read(rw[i], reg_mask(rw[i]));
      r = cfg_write(rw[i], 32'd0);
      r = expect_read(rw[i], 32'd0);
    end
    foreach (rw[i]) r = cfg_write(rw[i], reg_reset(rw[i]));
    r = cfg_write(A_CTRL, 0);
    wait_idle(20);

    // read-only and undefined addresses
    config_errors = 0;
    for (int p = 0; p < PATHS; p++) bad.push_back(A_INFLIGHT + p);
    for (int s = 0; s < 8; s++) bad.push_back(A_STAT + s);
    foreach (bad[i]) begin
      r = cfg_write(bad[i], gen.word());
      r.exp_status = ST_BAD_ADDR;
      r = cfg_read(bad[i]);
      r.exp_status = ST_READ;
      config_errors++;
    end
    foreach (revision_writes[i]) begin
      r = cfg_write(A_REVISION, revision_writes[i]);
      r.exp_status = ST_BAD_ADDR;
      r = expect_read(A_REVISION, REVISION);
      config_errors++;
    end
    bad = '{'h0000D, 'h0000E, 'h00016, 'h0001F, 'h00028, 'h0003F, 'h00040, 'h0FFFF,
            'h11800, 'h11BFF, 'h11C00, 'h11FFF, 'h12000, 'h1FFFF, 'h20000, 'hFFFFF};
    for (int k = 0; k < 6; k++) bad.push_back('h00100 + gen.below('hFF00));
    for (int k = 0; k < 6; k++) bad.push_back('h20000 + gen.below('hE0000));
    foreach (bad[i]) begin
      r = cfg_write(bad[i], gen.word());
      r.exp_status = ST_BAD_ADDR;
      r = cfg_read(bad[i]);
      r.exp_status = ST_BAD_ADDR;
      config_errors += 2;
    end
    for (int k = 0; k < 6; k++) begin
      r = reserved_desc();
      config_errors++;
    end
    wait_idle(20);
    r = expect_read(A_STAT + S_CONFIG_ERRORS, config_errors);
    foreach (rw[i]) r = expect_read(rw[i], (rw[i] == A_CTRL) ? 0 : reg_reset(rw[i]));

    // path entries
    for (int k = 0; k < 24; k++) begin
      path = gen.below(PATHS);
      group = gen.below(GROUPS);
      value = gen.word();
      r = cfg_write(entry_addr(path, group), value);
      r.exp_status = ST_WRITTEN;
      r = expect_read(entry_addr(path, group), value & 32'hFFFF);
    end
    wait_idle(20);

    // entry writes in order with routes
    set_reg(A_INFLIGHT_SHIFT, 31);
    r = route(77, 1);
    r.forbid_paths = 6'b111100;
    wait_idle(20);
    r = cfg_write(entry_addr(0, 77), entry_word(0, 1, 0, 0));
    r = cfg_write(entry_addr(1, 77), entry_word(0, 1, 0, 0));
    r = route(77, 2);
    r.forbid_paths = 6'b000011;
    r = route(77, 3);
    r.forbid_paths = 6'b000011;
    wait_idle(20);

    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 78), entry_word(1, 0, 0, (p == 2) ? 0 : 200));
    wait_idle(20);
    r = route(78, 4);
    r.exp_path = 2;
    r = cfg_write(entry_addr(2, 78), entry_word(0, 0, 0, 0));
    r = route(78, 5);
    r.forbid_paths = 6'b000100;
    wait_idle(20);
    r = cfg_write(entry_addr(2, 78), entry_word(1, 0, 0, 0));
    r = route(78, 6);
    r.exp_path = 2;
    wait_idle(20);

    // register writes in order with routes
    r = cfg_write(A_BIAS + 1, 32'h0000_00FF);
    r = route(79, 7, 1);
    r.forbid_paths = 6'b000011;
    r = route(79, 8, 1);
    r.forbid_paths = 6'b000011;
    r = cfg_write(A_BIAS + 1, 32'h0000_1000);
    r = route(79, 9, 1);
    r.forbid_paths = 6'b111100;
    wait_idle(20);
    audit();
    cost_ties();

    // path mask
    mask_register();
    mask_choice();
    mask_ties();
    mask_ordering();
    mask_pending();
    mask_nopath();
    audit();
  endtask

  // Candidates a few units apart, with random weights and biases, so that every bit of the cost
  // and every compare decides some choice. The in-flight term is zero in the first part, and exact
  // in the second, where each route waits for the one before it.
  task automatic cost_ties();
    desc_rec r;
    int group;
    int base;
    int b;
    set_reg(A_INFLIGHT_SHIFT, 31);
    for (int k = 0; k < 40; k++) begin
      group = 400 + k;
      base = (k % 2 == 0) ? gen.below(16) : gen.below(250);
      for (int p = 0; p < PATHS; p++)
        r = cfg_write(entry_addr(p, group), entry_word(gen.chance(85), gen.below(2), 0, base + gen.below(4)));
      if (k % 3 == 0) r = cfg_write(A_WEIGHT + gen.below(4), gen.below(16));
      if (k % 3 == 1) begin
        b = gen.below(250);
        r = cfg_write(A_BIAS + gen.below(4), {16'd0, 8'(b + gen.below(4)), 8'(b)});
      end
      for (int n = 0; n < 8; n++) r = route(group, 200 + 8 * k + n, gen.below(4), 256);
    end
    wait_idle(20);

    for (int k = 0; k < 24; k++) begin
      if (k % 6 == 0) set_reg(A_INFLIGHT_SHIFT, gen.range(0, 6));
      r = route(400 + gen.below(40), 600 + k % 4, gen.below(4), gen.range(64, 4096));
      wait_idle(12);
    end
    for (int p = 0; p < PATHS; p++)
      if (model.inflight_now(p) > 0) ack_q.push_back(ack_word(0, 0, 0, 1, 1, p, model.inflight_now(p)));
    for (int m = 200; m < 520; m++) ack_all(m);
    for (int m = 600; m < 604; m++) ack_all(m);
    audit();
    cost_bits();
    pair_ties();
  endtask

  // Two valid candidates whose costs differ in one bit. With WEIGHT at 15 and no in-flight term a
  // cost is 15 times the remote cost plus the bias, so every cost up to 4,080 can be set. Path i
  // is minimal and takes BIAS[c][7:0], path j takes BIAS[c][15:8].
  task automatic cost_bits();
    desc_rec r;
    desc_rec pair [$];
    logic [31:0] saved_weight [4];
    logic [31:0] saved_bias [4];
    int group;
    int cls;
    int low;
    int message;
    int target [2];
    int remote [2];
    int bias [2];

    // weights of 15
    wait_idle(20);
    for (int c = 0; c < 4; c++) begin
      saved_weight[c] = model.weight[c];
      saved_bias[c] = model.bias[c];
      r = cfg_write(A_WEIGHT + c, 15);
    end
    set_reg(A_INFLIGHT_SHIFT, 31);

    // one group per pair of paths
    group = 800;
    message = 0;
    for (int i = 0; i < PATHS; i++)
      for (int j = i + 1; j < PATHS; j++) begin
        for (int q = 0; q < PATHS; q++)
          if (q != i && q != j) r = cfg_write(entry_addr(q, group), entry_word(0, 0, 0, 0));
        for (int b = 0; b < 12; b++)
          for (int order = 0; order < 2; order++) begin
            low = gen.range(0, 4080 - (1 << b)) & ~(1 << b);
            target[0] = (order == 0) ? low : low | (1 << b);
            target[1] = (order == 0) ? low | (1 << b) : low;
            for (int k = 0; k < 2; k++) begin
              remote[k] = (target[k] / 15 > 255) ? 255 : target[k] / 15;
              bias[k] = target[k] - 15 * remote[k];
            end
            cls = (2 * b + order) % 4;
            r = cfg_write(A_BIAS + cls, {16'd0, 8'(bias[1]), 8'(bias[0])});
            r = cfg_write(entry_addr(i, group), entry_word(1, 1, 0, remote[0]));
            r = cfg_write(entry_addr(j, group), entry_word(1, 0, 0, remote[1]));
            for (int k = 0; k < 2; k++) begin
              r = route(group, 680 + message % 64, cls, 64);
              r.exp_path = (order == 0) ? i : j;
              pair.push_back(r);
              message++;
            end
          end
        group++;
      end
    wait_idle(20);

    // each case on both lanes
    for (int k = 0; k < pair.size(); k += 2)
      if (pair[k].lane == pair[k + 1].lane)
        mismatch($sformatf("%s: cost-bit case decided on lane %0d only", pair[k].describe(), pair[k].lane));
    // registers as found
    for (int m = 680; m < 744; m++) ack_all(m);
    for (int c = 0; c < 4; c++) begin
      r = cfg_write(A_WEIGHT + c, saved_weight[c]);
      r = cfg_write(A_BIAS + c, saved_bias[c]);
    end
    audit();
  endtask

  // Every two paths tie at the lowest cost, even and odd, with each lane's pointer at every value.
  // A pair to a group whose only valid path is k sets both pointers to k + 1 first.
  task automatic pair_ties();
    desc_rec r;
    int group;
    int cost;
    set_reg(A_INFLIGHT_SHIFT, 31);
    set_reg(A_WEIGHT + 0, 1);
    set_reg(A_BIAS + 0, 0);
    for (int k = 0; k < PATHS; k++)
      for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 700 + k), entry_word(p == k, 1, 0, 50));
    group = 710;
    for (int i = 0; i < PATHS; i++)
      for (int j = i + 1; j < PATHS; j++)
        for (int odd = 0; odd < 2; odd++) begin
          cost = 2 * gen.range(1, 120) + odd;
          for (int p = 0; p < PATHS; p++)
            r = cfg_write(entry_addr(p, group), entry_word(1, 1, 0, (p == i || p == j) ? cost : cost + 1 + gen.below(2)));
          for (int k = 0; k < PATHS; k++) begin
            r = route(700 + k, 620 + 2 * k, 0, 64);
            r = route(700 + k, 621 + 2 * k, 0, 64);
            r = route(group, 640 + k, 0, 64);
            r = route(group, 650 + k, 0, 64);
          end
          group++;
          wait_idle(10);
          for (int m = 620; m < 660; m++) ack_all(m);
        end
    audit();
  endtask

  // PATH MASK HELPERS
  function automatic int mask_msg();
    int m;
    m = 768 + mask_msg_next % 256;
    mask_msg_next++;
    return m;
  endfunction

  function automatic void ack_mask_msgs();
    for (int m = 768; m < 1024; m++) ack_all(m);
  endfunction

  // Six distinct costs from base upwards in a random order, some of them one unit apart.
  function automatic void distinct_costs(int base, output int cost [PATHS]);
    int order [PATHS];
    int j;
    int t;
    int c;
    for (int p = 0; p < PATHS; p++) order[p] = p;
    for (int i = PATHS - 1; i > 0; i--) begin
      j = gen.below(i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    c = base;
    for (int i = 0; i < PATHS; i++) begin
      cost[order[i]] = c;
      c += gen.range(1, 3);
    end
  endfunction

  function automatic int lowest_path(int cost [PATHS], logic [5:0] usable);
    int best;
    best = -1;
    for (int p = 0; p < PATHS; p++)
      if (usable[p] && (best < 0 || cost[p] < cost[best])) best = p;
    return best;
  endfunction

  // With distinct costs a route has one right answer, or status 1 when nothing is usable.
  function automatic void expect_choice(desc_rec r, int cost [PATHS], logic [5:0] usable);
    int best;
    best = lowest_path(cost, usable);
    if (best < 0) r.exp_status = ST_NOPATH;
    else r.exp_path = best;
    r.forbid_paths = ~usable;
  endfunction

  // PATH_MASK reset value and stored bits, and its neighbours BIAS[0] to BIAS[3], 0x0000D, 0x0000E and REVISION
  task automatic mask_register();
    desc_rec r;
    logic [31:0] value;
    logic [31:0] bias_value [4];

    r = expect_read(A_PATH_MASK, 0);
    wait_idle(20);

    // bits [5:0] kept, bits [31:6] read 0
    for (int k = 0; k < 10; k++) begin
      case (k)
        0: value = 32'hFFFF_FFFF;
        1: value = 32'hFFFF_FFC0;
        2: value = 32'h0000_003F;
        default: value = gen.word();
      endcase
      r = cfg_write(A_PATH_MASK, value);
      r.exp_status = ST_WRITTEN;
      r = expect_read(A_PATH_MASK, value & 32'h3F);
      r = route(gen.below(GROUPS), mask_msg());
    end
    r = cfg_write(A_PATH_MASK, 0);
    wait_idle(20);

    // mask writes and BIAS writes leave each other alone
    for (int c = 0; c < 4; c++) begin
      value = gen.word();
      bias_value[c] = value & 32'hFFFF;
      r = cfg_write(A_BIAS + c, value);
    end
    r = cfg_write(A_PATH_MASK, 32'hFFFF_FFFF);
    r.exp_status = ST_WRITTEN;
    for (int c = 0; c < 4; c++) r = expect_read(A_BIAS + c, bias_value[c]);
    r = expect_read(A_PATH_MASK, 32'h3F);
    for (int c = 0; c < 4; c++) begin
      value = gen.word();
      bias_value[c] = value & 32'hFFFF;
      r = cfg_write(A_BIAS + c, value);
      r = expect_read(A_BIAS + c, bias_value[c]);
      r = expect_read(A_PATH_MASK, 32'h3F);
    end

    // A zero and a random word into each neighbour that takes no write, so that an alias of either
    // BIAS or the mask shows in the reads after them.
    for (int a = 'h0000D; a <= A_REVISION; a++) begin
      r = cfg_write(a, 32'd0);
      r.exp_status = ST_BAD_ADDR;
      r = cfg_write(a, gen.word());
      r.exp_status = ST_BAD_ADDR;
      if (a == A_REVISION) begin
        r = expect_read(a, REVISION);
      end else begin
        r = cfg_read(a);
        r.exp_status = ST_BAD_ADDR;
      end
    end
    for (int c = 0; c < 4; c++) r = expect_read(A_BIAS + c, bias_value[c]);
    r = expect_read(A_PATH_MASK, 32'h3F);
    wait_idle(20);

    // A class 0 choice that turns on BIAS[0]. Path 1 wins with BIAS[0] = 0x3002, and path 3 would
    // win if the mask word 0x0234 also landed in BIAS[0].
    set_reg(A_INFLIGHT_SHIFT, 31);
    r = cfg_write(A_WEIGHT + 0, 1);
    r = cfg_write(A_BIAS + 0, 32'h0000_3002);
    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 725), entry_word(p == 1 || p == 3, p == 1, 0, 10));
    r = cfg_write(A_PATH_MASK, 32'h0000_0234);
    for (int n = 0; n < 2; n++) begin
      r = route(725, mask_msg());
      r.exp_path = 1;
    end
    r = expect_read(A_BIAS + 0, 32'h3002);
    r = expect_read(A_PATH_MASK, 32'h34);
    r = cfg_write(A_PATH_MASK, 0);
    r = cfg_write(A_BIAS + 0, 0);
    wait_idle(20);
    ack_mask_msgs();
  endtask

  // Each path in turn is the winner. The mask then takes away the winner, then the next best, until
  // no path is left.
  task automatic mask_choice();
    desc_rec r;
    int group;
    int base;
    int best;
    int cost [PATHS];
    logic [5:0] usable;
    logic [31:0] value;

    set_reg(A_INFLIGHT_SHIFT, 31);
    r = cfg_write(A_WEIGHT + 0, 1);
    r = cfg_write(A_BIAS + 0, 0);
    for (int k = 0; k < PATHS; k++) begin
      group = 720 + k;
      base = gen.range(1, 200);
      distinct_costs(base, cost);
      cost[k] = base - 1;
      for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, group), entry_word(1, gen.below(2), 0, cost[p]));
      usable = 6'h3F;
      for (int j = 0; j <= PATHS; j++) begin
        value = gen.word();
        value[5:0] = ~usable;
        r = cfg_write(A_PATH_MASK, value);
        r.exp_status = ST_WRITTEN;
        for (int n = 0; n < 2; n++) begin
          r = route(group, mask_msg());
          expect_choice(r, cost, usable);
        end
        best = lowest_path(cost, usable);
        if (best >= 0) usable[best] = 1'b0;
      end
    end
    r = cfg_write(A_PATH_MASK, 0);
    wait_idle(20);
    ack_mask_msgs();
  endtask

  // Ties that include a masked path, with both pointers at every value. The pointers are set with
  // the mask clear through the single-path groups 700 to 705, and the mask is written just before
  // the tied pair.
  task automatic mask_ties();
    desc_rec r;
    desc_rec tied_routes [$];
    int masked_path [$];
    int group;
    int a;
    int b;
    int cost;
    int on_masked;
    logic [5:0] tied;

    set_reg(A_INFLIGHT_SHIFT, 31);
    for (int x = 0; x < PATHS; x++) begin
      group = 730 + x;
      a = (x + gen.range(1, PATHS - 1)) % PATHS;
      b = (x + gen.range(1, PATHS - 1)) % PATHS;
      tied = 6'((1 << x) | (1 << a) | (1 << b));
      cost = gen.range(20, 200);
      for (int p = 0; p < PATHS; p++)
        r = cfg_write(entry_addr(p, group), entry_word(1, gen.below(2), 0, tied[p] ? cost : cost + gen.range(1, 2)));
      for (int q = 0; q < PATHS; q++) begin
        r = cfg_write(A_PATH_MASK, 0);
        r = route(700 + (q + PATHS - 1) % PATHS, mask_msg());
        r = route(700 + (q + PATHS - 1) % PATHS, mask_msg());
        r = cfg_write(A_PATH_MASK, 1 << x);
        for (int n = 0; n < 2; n++) begin
          r = route(group, mask_msg());
          r.forbid_paths = 6'(1 << x);
          tied_routes.push_back(r);
          masked_path.push_back(x);
        end
      end
      wait_idle(10);
      ack_mask_msgs();
    end
    r = cfg_write(A_PATH_MASK, 0);
    wait_idle(20);

    on_masked = 0;
    foreach (tied_routes[i])
      if (tied_routes[i].pointer_at == masked_path[i]) on_masked++;
    $display("regmap: %0d tied routes, %0d with the lane pointer on the masked path", tied_routes.size(), on_masked);
    if (on_masked < PATHS) mismatch("ties with the pointer on the masked path not covered");
  endtask

  // PATH_MASK writes among back-to-back routes, with random slot use and back-pressure. Every cost
  // of the two groups differs, so each route has one right answer under the mask that is in force
  // at its place in the stream.
  task automatic mask_ordering();
    desc_rec r;
    desc_rec writes [$];
    desc_rec routes [$];
    int cost0 [PATHS];
    int cost1 [PATHS];
    logic [5:0] valid [2];
    logic [5:0] mask;
    logic [31:0] value;
    int g;
    int count;
    int ahead;
    int behind;
    int near;

    set_reg(A_INFLIGHT_SHIFT, 31);
    distinct_costs(gen.range(1, 200), cost0);
    distinct_costs(gen.range(1, 200), cost1);
    valid[0] = 6'h3F;
    valid[1] = 6'h3F & ~6'(1 << gen.below(PATHS));
    for (int p = 0; p < PATHS; p++) begin
      r = cfg_write(entry_addr(p, 750), entry_word(valid[0][p], gen.below(2), 0, cost0[p]));
      r = cfg_write(entry_addr(p, 751), entry_word(valid[1][p], gen.below(2), 0, cost1[p]));
    end
    mask = 6'd0;
    r = cfg_write(A_PATH_MASK, 0);
    wait_idle(20);

    slot_mode = 2;
    ready_pct[0] = 70;
    ready_pct[1] = 70;
    for (int k = 0; k < 80; k++) begin
      count = gen.range(0, 4);
      for (int n = 0; n < count; n++) begin
        g = gen.below(2);
        r = route(750 + g, mask_msg());
        if (g == 0) expect_choice(r, cost0, valid[0] & ~mask);
        else expect_choice(r, cost1, valid[1] & ~mask);
        routes.push_back(r);
      end
      if (gen.chance(60)) begin
        // half of the writes take away exactly the current winner of one group
        value = gen.word();
        if (gen.chance(50)) begin
          g = gen.below(2);
          count = (g == 0) ? lowest_path(cost0, valid[0] & ~mask) : lowest_path(cost1, valid[1] & ~mask);
          value[5:0] = (count < 0) ? 6'd0 : 6'(1 << count);
        end
        r = cfg_write(A_PATH_MASK, value);
        r.exp_status = ST_WRITTEN;
        writes.push_back(r);
        mask = value[5:0];
      end
      if (gen.chance(15)) r = expect_read(A_PATH_MASK, {26'd0, mask});
      while (stim_q.size() > 3) @(posedge clk_core);
    end
    wait_idle(20);
    slot_mode = 0;
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    r = cfg_write(A_PATH_MASK, 0);
    wait_idle(20);

    ahead = 0;
    behind = 0;
    near = 0;
    foreach (writes[i])
      foreach (routes[j]) begin
        if (routes[j].acc_edge == writes[i].acc_edge && routes[j].serial < writes[i].serial) ahead++;
        if (routes[j].acc_edge == writes[i].acc_edge && routes[j].serial > writes[i].serial) behind++;
        if (routes[j].acc_edge != writes[i].acc_edge && routes[j].acc_edge >= writes[i].acc_edge - 3 &&
            routes[j].acc_edge <= writes[i].acc_edge + 3) near++;
      end
    $display("regmap: %0d mask writes among %0d routes, %0d routes ahead and %0d behind a write in its transfer, %0d within three edges",
             writes.size(), routes.size(), ahead, behind, near);
    if (ahead == 0 || behind == 0) mismatch("mask writes and routes in one transfer not covered");
    ack_mask_msgs();
  endtask

  // A masked path whose entry a pending config write makes valid and cheapest, or whose cost a
  // pending notification lowers, is never chosen, and reads of the entry return its stored valid
  // bit. A notification keeps the valid bit, so it can only lower the cost of a valid entry.
  task automatic mask_pending();
    desc_rec r;
    logic [31:0] word;
    int group;
    int x;

    group = 760;
    x = gen.below(PATHS);
    for (int p = 0; p < PATHS; p++)
      r = cfg_write(entry_addr(p, group), entry_word(p != x, gen.below(2), 0, (p == x) ? 250 : 100 + 10 * p));
    r = cfg_write(A_PATH_MASK, 1 << x);
    wait_idle(20);

    // config writes of the entry, with routes and a read right behind each
    for (int k = 0; k < 8; k++) begin
      word = entry_word(1, gen.below(2), 0, k);
      r = cfg_write(entry_addr(x, group), word);
      for (int n = 0; n < 3; n++) begin
        r = route(group, mask_msg());
        r.forbid_paths = 6'(1 << x);
      end
      r = expect_read(entry_addr(x, group), word);
      if (k % 2 == 1) begin
        r = cfg_write(A_PATH_MASK, 0);
        r = route(group, mask_msg());
        r.exp_path = x;
        r = cfg_write(A_PATH_MASK, 1 << x);
      end
      r = cfg_write(entry_addr(x, group), entry_word(0, 0, 0, 0));
      r = route(group, mask_msg());
      r.forbid_paths = 6'(1 << x);
      while (stim_q.size() > 3) @(posedge clk_core);
    end
    wait_idle(20);
    ack_mask_msgs();

    // notifications of a low cost to the masked entry, with routes in every cycle
    r = cfg_write(entry_addr(x, group), entry_word(1, 0, 0, 250));
    wait_idle(20);
    for (int k = 0; k < 60; k++) begin
      if (k % 6 == 0) note(group, x, gen.below(4));
      if (k % 10 == 5) begin
        r = cfg_read(entry_addr(x, group));
        r.exp_status = ST_READ;
      end
      for (int n = 0; n < 2; n++) begin
        r = route(group, mask_msg());
        r.forbid_paths = 6'(1 << x);
      end
      @(posedge clk_core);
    end
    wait_idle(20);

    // the tables kept the notified cost, so the path wins once unmasked
    r = cfg_write(A_PATH_MASK, 0);
    r = route(group, mask_msg());
    r.exp_path = x;
    wait_idle(20);
    ack_mask_msgs();
  endtask

  // With every valid path masked a route leaves with status 1, takes no sequence number and counts
  // in STAT_NOPATH, also when the window of its message is full.
  task automatic mask_nopath();
    desc_rec r;
    desc_rec first;
    desc_rec last;
    desc_rec held [$];
    int m;
    int start;
    bit stuck;

    m = 1000;
    for (int p = 0; p < PATHS; p++) begin
      r = cfg_write(entry_addr(p, 770), entry_word(p == 1 || p == 3, 1, 0, 10 * p));
      r = cfg_write(entry_addr(p, 771), entry_word(1, p < 2, 0, 10 * p));
    end
    r = cfg_write(A_PATH_MASK, 32'h0000_001A);
    wait_idle(20);
    start = model.next_seq[m];
    for (int k = 0; k < 40; k++) begin
      r = route(770, m, 0, 512);
      r.exp_status = ST_NOPATH;
      if (k == 0) first = r;
      last = r;
    end
    r = cfg_write(A_PATH_MASK, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      r = route(771, m, gen.below(4), 512);
      r.exp_status = ST_NOPATH;
    end
    wait_idle(20);
    if (last.out_edge - first.acc_edge > 40)
      mismatch($sformatf("40 masked no-path descriptors took %0d cycles", last.out_edge - first.acc_edge));
    r = expect_read(A_STAT + S_NOPATH, model.events[S_NOPATH].size());
    for (int p = 0; p < PATHS; p++) r = expect_read(A_INFLIGHT + p, model.inflight_now(p));

    // the window is untouched, so the next routed descriptor takes the number it would have taken
    r = cfg_write(A_PATH_MASK, 32'h0000_0002);
    r = route(770, m);
    r.exp_path = 3;
    r.exp_seq = start;
    wait_idle(20);

    // a full window does not hold a descriptor that has no candidate
    m = 1001;
    r = cfg_write(A_PATH_MASK, 0);
    wait_idle(20);
    ack_all(m);
    wait_idle(20);
    for (int k = 0; k < WINDOW; k++) r = route(771, m);
    wait_idle(20);
    start = model.next_seq[m];
    r = cfg_write(A_PATH_MASK, 32'h3F);
    for (int k = 0; k < 10; k++) begin
      r = route(771, m);
      r.exp_status = ST_NOPATH;
      held.push_back(r);
    end
    cycles(60);
    stuck = 1'b0;
    foreach (held[i]) stuck |= !held[i].out_done;
    if (stuck) begin
      mismatch("masked no-path descriptors waited behind a full window");
      ack_all(m);
    end
    wait_idle(20);
    r = cfg_write(A_PATH_MASK, 0);
    ack_all(m);
    wait_idle(20);
    r = route(771, m);
    r.exp_seq = start;
    wait_idle(20);
    ack_all(1000);
    ack_all(m);
  endtask

  task automatic notify_rounds(int rounds, int group, int path, ref bit toggle);
    int burst;
    for (int i = 0; i < rounds; i++) begin
      cycles(gen.range(6, 30));
      burst = gen.range(1, 4);
      for (int b = 0; b < burst; b++) begin
        if (gen.chance(75)) begin
          note(group, path, toggle ? gen.below(100) : gen.range(100, 255));
          toggle = !toggle;
        end else begin
          note(group, gen.below(PATHS), gen.below(256));
        end
      end
    end
  endtask

  task automatic test_visibility();
    desc_rec r;
    desc_rec w;
    bit toggle;
    bit early;
    int group;
    int path;

    group = 513;
    path = 3;
    set_reg(A_CTRL, 0);
    set_reg(A_INFLIGHT_SHIFT, 31);
    set_reg(A_BIAS + 0, 0);
    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, group), entry_word(1, p < 2, 0, 100));
    wait_idle(20);

    // same-group lookups every cycle, without and with back-pressure
    gen_group_lo = group;
    gen_group_hi = group;
    gen_class = 0;
    auto_desc = 1'b1;
    toggle = 1'b1;
    notify_rounds(30, group, path, toggle);
    ready_pct[0] = 50;
    ready_pct[1] = 50;
    notify_rounds(30, group, path, toggle);
    ready_pct[0] = 100;
    ready_pct[1] = 100;

    // config reads of the entry against notifications
    pct_read_entry = 100;
    read_entry_path = path;
    notify_rounds(20, group, path, toggle);
    stop_traffic();
    wait_idle(20);

    // field-wise forwarding: valid from the write, cost and age from the notification
    w = cfg_write(entry_addr(path, group), entry_word(0, 0, 9, 250));
    wait_out(w);
    pct_read_entry = 30;
    auto_desc = 1'b1;
    cycles(10);
    note(group, path, 5);
    cycles(60);
    w = cfg_write(entry_addr(path, group), entry_word(1, 0, 0, 100));
    cycles(30);
    stop_traffic();
    pct_read_entry = 0;
    read_entry_path = -1;
    wait_idle(20);
    r = expect_read(entry_addr(path, group), entry_word(1, 0, 0, 100));
    wait_idle(20);

    // notifications taken during the init sweep
    group = 200;
    assert_resets(1'b1, 1'b0);
    note(group, 0, 50);
    note(group, 1, 60);
    note(group, 4, 70);
    for (int k = 0; k < 8; k++) begin
      r = route(group, 300 + k);
      r.forbid_paths = 6'b010011;
    end
    r = cfg_read(entry_addr(0, group));
    r = cfg_read(entry_addr(4, group));
    delay_ps(min_core_reset_ps());
    release_resets(1'b1, 1'b0);
    while (cong_q.size() > 0 || cong_live) @(posedge clk_link);
    early = (core_release_edge >= 0);
    wait_ready();
    wait_idle(20);
    if (!early) mismatch("notifications were not taken before desc_ready rose, so the init-sweep case was not reached");
    $display("visibility: %0d notifications, %0d lookups at the first edge that must see one, %0d in the free window",
             model.notes_seen, model.lookups_first_edge, model.lookups_free);
    if (model.lookups_first_edge == 0 || model.lookups_free == 0) mismatch("visibility window not covered");
    audit();
    forward_slots();
    write_order();
  endtask

  // FORWARDING FROM EVERY PENDING SLOT
  // The bench keeps its own account of the table writer's schedule from the link words it saw
  // accepted, and takes the pending slot of each lookup from it.

  function automatic void forward_note_accepted(longint a, logic [63:0] word);
    forward_note_t x;
    x.e0 = core_edge_after(a);
    x.take = -1;
    x.group = int'(word[9:0]);
    x.path = int'(word[12:10]);
    x.paired = (forward_sent.size() > 0) ? forward_sent.pop_front() : 1'b0;
    forward_notes.push_back(x);
  endfunction

  function automatic void forward_send(int group, int path, int cost, bit paired);
    note(group, path, cost);
    forward_sent.push_back(paired);
  endfunction

  function automatic void forward_send_update(int p, bit paired);
    int j;
    j = forward_copy[p] % FORWARD_COPIES;
    forward_copy[p]++;
    forward_cost[p][j] = (forward_cost[p][j] == 0) ? 200 : 0;
    forward_send(FORWARD_GROUP + FORWARD_COPIES * p + j, p, forward_cost[p][j], paired);
  endfunction

  function automatic void forward_send_filler();
    forward_send(FORWARD_FILLER + gen.below(8), gen.below(PATHS), gen.below(256), 1'b0);
  endfunction

  // words accepted or still in the link queue, and not yet taken by the engine
  function automatic int forward_queued();
    return forward_notes.size() - forward_next_take + forward_sent.size();
  endfunction

  // Slot of note x as loaded at edge e, one edge after the last step: 0 engine, 1 to 8 queue,
  // -1 written to the banks, -2 not yet synchronized.
  function automatic int forward_slot_of(int x, longint e);
    if (forward_notes[x].take >= 0 && forward_notes[x].take < e) return (e <= forward_notes[x].take + 3) ? 0 : -1;
    if (forward_notes[x].e0 + 2 > e) return -2;
    return 1 + x - forward_next_take;
  endfunction

  function automatic bit forward_waiting(longint n);
    return forward_next_take < forward_notes.size() && forward_notes[forward_next_take].e0 + 2 <= n;
  endfunction

  function automatic bit forward_accepted(forward_lookup item, longint n);
    if (item.first.acc_edge == 0 || item.first.acc_edge > n - 1) return 1'b0;
    if (item.second == null) return 1'b1;
    return item.second.acc_edge != 0 && item.second.acc_edge <= n - 1;
  endfunction

  // The sweep counter wraps every FORWARD_SWEEP edges after the issue edge of the CTRL write.
  function automatic bit forward_sweep_wrap(longint n);
    return forward_sweep_edge >= 0 && n > forward_sweep_edge && (n - forward_sweep_edge) % FORWARD_SWEEP == 0;
  endfunction

  // Engine and issue decisions at edge n. An operation taken at t claims the bank port at t + 1
  // and t + 3, and no pair issues at a claimed edge. A due sweep step goes ahead of a
  // notification, and a config write yields to either after another config write, judged from
  // the register loaded one edge earlier.
  function automatic void forward_step(longint n);
    forward_lookup head;
    bit claimed;
    bit idle;
    bit waiting;
    bit due;
    bit write_taken;
    bit sweep_taken;

    claimed = (n - forward_last_take == 1) || (n - forward_last_take == 3);
    idle = n >= forward_last_take + 4;
    waiting = forward_waiting(n);
    due = forward_sweep_due;
    head = null;
    for (; forward_head < forward_items.size(); forward_head++)
      if (forward_items[forward_head].issue < 0) begin
        head = forward_items[forward_head];
        break;
      end

    write_taken = 1'b0;
    sweep_taken = 1'b0;
    if (head != null) begin
      if (head.is_write && forward_accepted(head, n) && idle && forward_last_issue <= n - 3 &&
          !(forward_last_write && forward_other_waits)) begin
        head.issue = n;
        write_taken = 1'b1;
        forward_last_take = n;
        forward_last_write = 1'b1;
        forward_last_issue = n;
      end
    end
    if (!write_taken && idle && due) begin
      sweep_taken = 1'b1;
      forward_last_take = n;
      forward_last_write = 1'b0;
    end else if (!write_taken && idle && waiting) begin
      forward_notes[forward_next_take].take = n;
      forward_next_take++;
      forward_last_take = n;
      forward_note_take = n;
      forward_last_write = 1'b0;
    end

    if (head != null) begin
      if (!head.is_write && forward_accepted(head, n) && !claimed) begin
        head.issue = n;
        forward_last_issue = n;
        if (head.note >= 0 && head.note < forward_notes.size()) begin
          head.slot = forward_slot_of(head.note, n + 1);
          if (head.slot >= 0 && forward_notes[head.note].paired && head.first.acc_edge == head.planned &&
              head.second.acc_edge == head.planned && head.planned == forward_notes[head.note].e0 + 1)
            forward_issued[head.slot][forward_notes[head.note].path][head.pressure] = 1'b1;
        end
      end
    end

    forward_other_waits = due || waiting;
    forward_sweep_due = forward_sweep_wrap(n) || (due && !sweep_taken);
  endfunction

  // paths weighted by missing slots
  function automatic void forward_send_note();
    int weight [PATHS];
    int total;
    int pick;
    int p;
    total = 0;
    for (int q = 0; q < PATHS; q++) begin
      weight[q] = 1;
      for (int s = 0; s < FORWARD_SLOTS; s++)
        if (forward_hits[0][s][q][0][forward_pressure] == 0 || forward_hits[0][s][q][1][forward_pressure] == 0) weight[q] += 4;
      total += weight[q];
    end
    pick = gen.below(total);
    p = 0;
    while (pick >= weight[p]) begin
      pick -= weight[p];
      p++;
    end
    forward_send_update(p, 1'b0);
  endfunction

  // bursts into an empty or a full queue
  function automatic void forward_feed(longint n);
    int count;
    if (cong_q.size() > 0 || cong_live) return;
    if (forward_drain && (forward_next_take < forward_notes.size() || n < forward_last_take + 4)) return;
    count = gen.range(1, 16);
    for (int b = 0; b < count; b++) forward_send_note();
    forward_drain = gen.chance(50);
  endfunction

  // group of the word that the next link edge accepts, if its c0 is n + 1
  function automatic int forward_predict(longint n);
    if (!cong_live || lnk_cong_ready !== 1'b1) return -1;
    if (core_edge_after(next_link_edge(now_ps())) != n + 1) return -1;
    return int'(lnk_cong_data[9:0]);
  endfunction

  function automatic bit forward_waiting_item();
    if (forward_items.size() == 0) return 1'b0;
    return forward_items[forward_items.size() - 1].issue < 0;
  endfunction

  function automatic bit forward_unissued(bit writes_only);
    for (int i = forward_head; i < forward_items.size(); i++)
      if (forward_items[i].issue < 0 && (forward_items[i].is_write || !writes_only)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int forward_outstanding();
    int count;
    count = 0;
    for (int i = forward_items.size() - 1; i >= 0 && i >= forward_items.size() - 40; i--) begin
      if (!forward_items[i].first.out_done) count++;
      else if (!forward_items[i].is_write) count += !forward_items[i].second.out_done;
    end
    return count;
  endfunction

  // back-pressure, at most eight descriptors held
  function automatic void forward_hold();
    if (!forward_pressure) return;
    if (forward_outstanding() >= 8) begin
      ready_pct[0] = 100;
      ready_pct[1] = 100;
    end else if (forward_outstanding() == 0) begin
      ready_pct[0] = 0;
      ready_pct[1] = 0;
    end
  endfunction

  function automatic forward_lookup forward_pair(int group, longint n);
    forward_lookup item;
    item = new();
    item.first = route(group, forward_message % MESSAGES);
    item.second = route(group, (forward_message + 1) % MESSAGES);
    forward_message += 2;
    item.planned = n + 1;
    item.mode = forward_mode;
    item.pressure = ready_pct[0] == 0;
    forward_items.push_back(item);
    return item;
  endfunction

  function automatic void forward_config();
    forward_lookup item;
    item = new();
    item.is_write = 1'b1;
    item.first = cfg_write(entry_addr(gen.below(PATHS), 1000 + gen.below(16)), entry_word(1, 0, 0, gen.below(256)));
    item.first.exp_status = ST_WRITTEN;
    forward_items.push_back(item);
  endfunction

  // lookups at c0 of a notification
  function automatic void forward_offer_early(longint n);
    forward_lookup item;
    int group;
    forward_hold();
    if (forward_pressure && ready_pct[0] != 0) return;
    if (stim_q.size() > 0 || offer_live || forward_waiting_item()) return;
    group = forward_predict(n);
    if (group >= 0) begin
      item = forward_pair(group, n);
      item.note = forward_notes.size();
    end
  endfunction

  // FRAMES OF SIXTEEN EDGES
  // The sweep runs every 16 edges and a config write waits for each idle edge after a
  // notification or a sweep step, so the engine takes the notification that opens a frame at t,
  // config writes at t + 4 and t + 12, a sweep step at t + 8 and the next notification at t + 16.
  // The queue therefore changes only at t, and a pair that issues by t + 14 sees exactly the
  // words that were left at t and those sent since. Config writes alone would take a
  // notification every eight edges, too soon for slot 8 with a core period below 0.834 ns.

  // slot 0 first, then slots 1 to 8, each into paths 0 to 5
  function automatic void forward_next_case(output int slot, output int path);
    slot = -1;
    path = 0;
    for (int s = 0; s < FORWARD_SLOTS && slot < 0; s++)
      for (int p = 0; p < PATHS && slot < 0; p++)
        if (!forward_issued[s][p][forward_pressure] &&
            (forward_hits[0][s][p][0][forward_pressure] == 0 || forward_hits[0][s][p][1][forward_pressure] == 0)) begin
          slot = s;
          path = p;
        end
  endfunction

  // A notification for slot k >= 1 is sent at t behind the k - 1 words still queued, and is
  // accepted within four link cycles (three for the freed place to cross back when the queue was
  // full, one to present it), so c0 <= t + 6 with a core period down to 0.75 ns. Its pair is
  // accepted at c0 + 1 and issues at t + 6 or t + 8, or at t + 14 behind the write of t + 12.
  // A filler word ahead of it raises the queue by one for the next frame.
  function automatic void forward_frame_start(longint t);
    int need;
    int queued;
    forward_frame = t;
    forward_frame_configs = 0;
    forward_frame_early = 1'b0;
    forward_frame_late = 1'b0;
    forward_frame_paired = 1'b0;

    // back-pressure in two frames of three
    if (forward_pressure) begin
      ready_pct[0] = (forward_outstanding() >= 6) ? 100 : 0;
      ready_pct[1] = ready_pct[0];
    end

    forward_next_case(forward_frame_slot, forward_frame_path);
    if (forward_frame_slot < 0) return;

    need = (forward_frame_slot == 0) ? 0 : forward_frame_slot - 1;
    queued = forward_queued();
    if (queued < need) begin
      forward_send_filler();
      forward_send_update(forward_frame_path, 1'b1);
      forward_frame_early = 1'b1;
    end else if (queued == need && forward_frame_slot > 0) begin
      forward_send_update(forward_frame_path, 1'b1);
      forward_frame_early = 1'b1;
    end else if (queued == need) begin
      forward_frame_late = 1'b1;
    end
  endfunction

  // Slot 0 needs the notification taken at the edge at which its pair issues. Into an empty
  // queue it is sent for a link edge with c0 at t + 13 or t + 14, so that the pair is accepted
  // at t + 14 or t + 15 and issues at t + 16 together with the take.
  task automatic forward_link_control();
    longint accept_edge;
    forever begin
      @(posedge clk_link);
      delay_ps(50);
      if (!forward_on || forward_mode != 0 || !forward_frame_late) continue;
      accept_edge = next_link_edge(now_ps());
      if (core_edge_after(accept_edge) >= forward_frame + 13 && lnk_cong_ready === 1'b1 && !cong_live && cong_q.size() == 0) begin
        forward_send_update(forward_frame_path, 1'b1);
        forward_frame_late = 1'b0;
      end
    end
  endtask

  function automatic void forward_frame_step(longint n);
    forward_lookup item;

    if (forward_note_take == n) forward_frame_start(n);

    // restart after a lost frame
    if (forward_queued() == 0 && !forward_frame_late && (forward_frame < 0 || n > forward_frame + 40)) begin
      forward_next_case(forward_frame_slot, forward_frame_path);
      if (forward_frame_slot >= 0) forward_send_filler();
    end

    if (stim_q.size() > 0 || offer_live) return;

    // pair of the frame's notification
    for (int i = forward_notes.size() - 1; i >= 0 && forward_notes[i].e0 >= n; i--)
      if (forward_notes[i].e0 == n && forward_notes[i].paired) begin
        item = forward_pair(forward_notes[i].group, n);
        item.note = i;
        forward_frame_paired = 1'b1;
        return;
      end

    // config writes for t + 4 and t + 12
    if (forward_frame < 0) return;
    if (forward_frame_configs == 0 && !forward_unissued(1'b0)) begin
      forward_config();
      forward_frame_configs = 1;
    end else if (forward_frame_configs == 1 && !forward_unissued(1'b1) &&
                 (forward_frame_paired || !forward_frame_early || n >= forward_frame + 9)) begin
      forward_config();
      forward_frame_configs = 2;
    end
  endfunction

  // cases reached by pairs accepted exactly at c0 + 1
  function automatic void forward_tally();
    forward_lookup item;
    for (; forward_tallied < forward_items.size(); forward_tallied++)
      if (!forward_items[forward_tallied].counted) break;
    for (int i = forward_tallied; i < forward_items.size(); i++) begin
      item = forward_items[i];
      if (item.is_write) begin
        item.counted = 1'b1;
        continue;
      end
      if (item.counted || !item.first.out_done || !item.second.out_done) continue;
      item.counted = 1'b1;
      if (item.note < 0 || item.note >= forward_notes.size()) continue;
      if (item.first.acc_edge != item.planned || item.second.acc_edge != item.planned) continue;
      if (item.mode == 1) begin
        if (item.first.acc_edge == forward_notes[item.note].e0) forward_early++;
        continue;
      end
      if (item.slot < 0 || item.first.acc_edge != forward_notes[item.note].e0 + 1) continue;
      forward_hits[0][item.slot][forward_notes[item.note].path][item.first.lane][item.pressure]++;
      forward_hits[0][item.slot][forward_notes[item.note].path][item.second.lane][item.pressure]++;
    end
  endfunction

  // The account follows every edge, so that it knows the sweep steps between the phases.
  task automatic forward_control();
    longint n;
    forever begin
      @(posedge clk_core);
      delay_ps(50);
      n = core_edges - 1;
      forward_step(n);
      if (!forward_on) continue;
      if (forward_mode == 0) begin
        forward_frame_step(n);
      end else if (forward_mode == 1) begin
        forward_feed(n);
        forward_offer_early(n);
      end
    end
  endtask

  function automatic bit forward_complete(int pressure);
    for (int s = 0; s < FORWARD_SLOTS; s++)
      for (int p = 0; p < PATHS; p++)
        for (int l = 0; l < 2; l++)
          if (forward_hits[0][s][p][l][pressure] == 0) return 1'b0;
    return 1'b1;
  endfunction

  // Lookups at c0 + 1 (mode 0) or at c0 (mode 1). A phase at c0 + 1 ends once every slot, path
  // and lane is reached, or after the given cycles.
  task automatic forward_phase(int mode, bit pressure, int budget);
    longint stop;
    wait_idle(20);
    forward_notes.delete();
    forward_items.delete();
    forward_sent.delete();
    forward_head = 0;
    forward_tallied = 0;
    forward_next_take = 0;
    forward_note_take = -100;
    forward_frame = -1;
    forward_frame_late = 1'b0;
    forward_mode = mode;
    forward_pressure = pressure;
    forward_on = 1'b1;
    stop = core_edges + budget;
    while (core_edges < stop) begin
      cycles(100);
      if (mode == 0) begin
        forward_tally();
        if (forward_complete(pressure)) break;
      end
    end

    // last lookups issue under the schedule
    forward_mode = 2;
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    stop = core_edges + 400;
    while ((cong_q.size() > 0 || cong_live || forward_unissued(1'b0)) && core_edges < stop)
      @(posedge clk_core);
    cycles(20);
    wait_idle(20);
    forward_on = 1'b0;
    forward_tally();
  endtask

  // config writes, pair ahead and pair behind
  task automatic forward_entry_writes();
    desc_rec r;
    desc_rec w;
    desc_rec after [2];
    int group;
    int j;
    for (int pressure = 0; pressure < 2; pressure++)
      for (int p = 0; p < PATHS; p++) begin
        j = forward_copy[p] % FORWARD_COPIES;
        forward_copy[p]++;
        group = FORWARD_GROUP + FORWARD_COPIES * p + j;
        forward_cost[p][j] = (forward_cost[p][j] == 0) ? 200 : 0;
        ready_pct[0] = pressure ? 0 : 100;
        ready_pct[1] = ready_pct[0];
        r = route(group, forward_message++ % MESSAGES);
        r = route(group, forward_message++ % MESSAGES);
        w = cfg_write(entry_addr(p, group), entry_word(1, p < 2, 0, forward_cost[p][j]));
        w.exp_status = ST_WRITTEN;
        after[0] = route(group, forward_message++ % MESSAGES);
        after[1] = route(group, forward_message++ % MESSAGES);
        cycles(30);
        ready_pct[0] = 100;
        ready_pct[1] = 100;
        wait_idle(10);
        if (after[0].acc_edge == w.acc_edge && after[1].acc_edge == w.acc_edge + 1)
          for (int k = 0; k < 2; k++) forward_hits[1][0][p][after[k].lane][pressure]++;
      end
  endtask

  // Path p of group FORWARD_GROUP + 4 * p + j toggles between cost 0 and 200 while the other
  // paths stay at 100, so that each update changes the choice.
  task automatic forward_slots();
    desc_rec r;
    desc_rec w;
    string update;
    string pressure;
    int missed;

    // exact choices
    set_reg(A_CTRL, 0);
    set_reg(A_INFLIGHT_SHIFT, 31);
    set_reg(A_WEIGHT + 0, 1);
    set_reg(A_BIAS + 0, 0);
    for (int p = 0; p < PATHS; p++)
      for (int j = 0; j < FORWARD_COPIES; j++) begin
        forward_cost[p][j] = 0;
        for (int q = 0; q < PATHS; q++)
          if (q != p) r = cfg_write(entry_addr(q, FORWARD_GROUP + FORWARD_COPIES * p + j), entry_word(1, q < 2, 0, 100));
      end
    wait_idle(20);

    // notifications and config writes
    forward_entry_writes();
    fork
      forward_control();
      forward_link_control();
    join_none

    // The CTRL write is accepted into a quiet intake, so it issues at the next edge.
    set_reg(A_SWEEP_INTERVAL, FORWARD_SWEEP);
    w = cfg_write(A_CTRL, 1);
    w.exp_status = ST_WRITTEN;
    while (w.acc_edge == 0) @(posedge clk_core);
    forward_sweep_edge = w.acc_edge + 1;
    wait_idle(20);

    forward_phase(0, 1'b0, 10000);
    forward_phase(0, 1'b1, 10000);
    forward_phase(1, 1'b0, 1500);
    forward_phase(1, 1'b1, 1500);
    forward_sweep_edge = -1;
    set_reg(A_CTRL, 0);

    // cases missed
    missed = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int s = 0; s < ((kind == 0) ? FORWARD_SLOTS : 1); s++)
        for (int p = 0; p < PATHS; p++)
          for (int l = 0; l < 2; l++)
            for (int b = 0; b < 2; b++)
              if (forward_hits[kind][s][p][l][b] == 0) begin
                missed++;
                update = (kind == 0) ? "notification" : "config write";
                pressure = b ? "with" : "without";
                if (missed <= 10)
                  mismatch($sformatf("forwarding of a %s from slot %0d to path %0d on lane %0d %s back-pressure not reached",
                                     update, s, p, l, pressure));
              end
    $display("visibility: forwarding hit %0d of 240 slot, path, lane and back-pressure cases, %0d pairs at c0",
             240 - missed, forward_early);
    if (forward_early == 0) mismatch("no lookup was accepted at c0 of its notification");
  endtask

  // CONFIG WRITE BEHIND A NOTIFICATION
  // A config write of an entry accepted at c0 + 1 or later of a notification to it must stand,
  // with the crossing queue empty and with other words queued ahead of the notification.

  localparam int ORDER_GROUP   = 100;    // case i uses group ORDER_GROUP + i
  localparam int ORDER_FILLER  = 160;    // groups 160 to 175 take the words queued ahead
  localparam int ORDER_AHEAD   = 14;     // words sent ahead to back up the link side
  localparam int ORDER_OFFSETS = 8;      // write accepted at c0 + 1 to c0 + 8
  localparam int ORDER_CASES   = 4 * ORDER_OFFSETS;

  int order_message = 599;

  function automatic int order_next_message();
    do order_message = (order_message + 1) % MESSAGES;
    while (((model.next_seq[order_message] - model.oldest_seq[order_message]) & 'hFFFF) > WINDOW / 2);
    return order_message;
  endfunction

  function automatic desc_rec order_route(int group, int path, bit sees_write);
    desc_rec r;
    r = route(group, order_next_message());
    if (sees_write) r.exp_path = path;
    else r.forbid_paths = 6'(1 << path);
    return r;
  endfunction

  function automatic logic [31:0] order_word(int path);
    return entry_word(1, path < 2, 5, 77);
  endfunction

  // The entry starts at cost 10 and the other paths of the group at 100. The notification sets 200
  // and the write 77, so that each route shows which of them it saw. The write is accepted alone
  // in slot 0, or in slot 1 behind a route of the group, and a route follows one edge later.
  task automatic order_case(int group, int path, int offset, bit queued, bit paired, string name, output bit reached);
    desc_rec r;
    desc_rec ahead;
    desc_rec write;
    desc_rec behind;
    longint a;
    longint c0;
    bit held;

    for (int q = 0; q < PATHS; q++) r = cfg_write(entry_addr(q, group), entry_word(1, q < 2, 0, (q == path) ? 10 : 100));
    wait_idle(20);

    if (queued)
      for (int i = 0; i < ORDER_AHEAD; i++) note(ORDER_FILLER + gen.below(16), gen.below(PATHS), gen.below(256));
    cong_mark = note_word(group, path, 200);
    cong_mark_a = -1;
    cong_q.push_back(cong_mark);
    while (cong_mark_a < 0) @(posedge clk_link);
    a = cong_mark_a;
    c0 = core_edge_after(a);
    // The word was held back when the link ready was low at the edge before it was taken.
    held = cong_low_a == a - link_period_ps;

    wait_until_ps(core_edge_time(c0 + offset - 1) + 50);
    ahead = paired ? order_route(group, path, 1'b0) : null;
    write = cfg_write(entry_addr(path, group), order_word(path));
    write.exp_status = ST_WRITTEN;
    wait_until_ps(core_edge_time(c0 + offset) + 50);
    behind = order_route(group, path, 1'b1);

    wait_out(write);
    r = expect_read(entry_addr(path, group), order_word(path));
    r = order_route(group, path, 1'b1);
    cycles(100);
    r = expect_read(entry_addr(path, group), order_word(path));
    r = order_route(group, path, 1'b1);
    wait_idle(20);

    // case reached
    reached = write.acc_edge == c0 + offset && behind.acc_edge == c0 + offset + 1 && (!paired || ahead.acc_edge == c0 + offset);
    if (queued && !held) reached = 1'b0;
    if (queued && !held) mismatch($sformatf("write order: case %s not reached, the notification was not held back", name));
    else if (!reached) mismatch($sformatf("write order: case %s not reached, the write was accepted at c0 + %0d", name, write.acc_edge - c0));
  endtask

  task automatic write_order();
    desc_rec r;
    bit reached;
    int count;
    int index;
    int errors_before;
    string name;
    string failed;

    set_reg(A_CTRL, 0);
    set_reg(A_INFLIGHT_SHIFT, 31);
    set_reg(A_WEIGHT + 0, 1);
    set_reg(A_BIAS + 0, 0);
    slot_mode = 0;
    ready_pct[0] = 100;
    ready_pct[1] = 100;

    count = 0;
    index = 0;
    failed = "";
    for (int queued = 0; queued < 2; queued++)
      for (int paired = 0; paired < 2; paired++)
        for (int offset = 1; offset <= ORDER_OFFSETS; offset++) begin
          name = "empty queue";
          if (queued) name = "full queue";
          if (paired) name = {name, ", behind a route"};
          name = {name, $sformatf(", c0 + %0d", offset)};
          errors_before = errors;
          order_case(ORDER_GROUP + index, index % PATHS, offset, queued, paired, name, reached);
          count += reached;
          if (errors > errors_before) failed = {failed, "; ", name};
          index++;
        end
    wait_idle(NOTE_SETTLE);

    // every entry once more after the notifications have settled
    for (int i = 0; i < ORDER_CASES; i++) begin
      r = expect_read(entry_addr(i % PATHS, ORDER_GROUP + i), order_word(i % PATHS));
      r = order_route(ORDER_GROUP + i, i % PATHS, 1'b1);
    end
    wait_idle(20);
    $display("write order: %0d of %0d cases reached, writes at c0 + 1 to c0 + %0d, %0d writes in the run ordered behind a notification inside its settle margin",
             count, ORDER_CASES, ORDER_OFFSETS, model.writes_behind_notes);
    if (failed != "") $display("write order: cases with mismatches: %s", failed.substr(2, failed.len() - 1));
  endtask

  // A wait test is void unless the model holds a full window when its request is sent.
  function automatic void expect_full(int m);
    int held;
    held = (model.next_seq[m] - model.oldest_seq[m]) & 'hFFFF;
    if (held != WINDOW) mismatch($sformatf("window of message %0d holds %0d numbers before the wait", m, held));
  endfunction

  // Acknowledge every number of a message that the model holds outstanding.
  function automatic void ack_all(int m);
    int first;
    int left;
    int count;
    first = model.oldest_seq[m];
    left = (model.next_seq[m] - first) & 'hFFFF;
    while (left > 0) begin
      count = (left > WINDOW) ? WINDOW : left;
      ack_q.push_back(ack_word(1, m, first, count, 0, 0, 0));
      first = (first + count) & 'hFFFF;
      left -= count;
    end
  endfunction

  // In every sequence bank, a full window is freed by one acknowledgment that arrives before,
  // during or after the read-modify-write that finds it full. The pair holds a message of the same
  // bank with an open window, on either lane. No other acknowledgment follows, so a request that
  // misses its wake-up stops the run.
  task automatic window_race();
    desc_rec r;
    desc_rec held;
    int full;
    int open;
    int offset;
    int freed [8] = '{default: 0};
    int waited [8] = '{default: 0};
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 10; j++) begin
        full = b + 8 * (j % 4);
        open = full + 512;
        ack_all(full);
        ack_all(open);
        wait_idle(10);
        for (int k = 0; k < WINDOW; k++) r = route(gen.below(256), full);
        wait_idle(10);
        expect_full(full);
        offset = j - 3;
        if (offset < 0) begin
          ack_q.push_back(ack_word(1, full, model.oldest_seq[full], 1, 0, 0, 0));
          cycles(-offset);
        end
        if (j % 2 == 0) begin
          r = route(gen.below(256), open);
          held = route(gen.below(256), full);
        end else begin
          held = route(gen.below(256), full);
          r = route(gen.below(256), open);
        end
        if (offset >= 0) begin
          cycles(offset);
          ack_q.push_back(ack_word(1, full, model.oldest_seq[full], 1, 0, 0, 0));
        end
        wait_idle(10);
        if (held.shown_edge - held.acc_edge > 8) waited[b]++;
        else freed[b]++;
      end
    end
    $display("window: full windows freed ahead of the request in %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d of 10 cases per bank",
             freed[0], freed[1], freed[2], freed[3], freed[4], freed[5], freed[6], freed[7]);
    for (int b = 0; b < 8; b++)
      if (freed[b] == 0 || waited[b] == 0)
        mismatch($sformatf("bank %0d: the run freed the window %0s", b, (freed[b] == 0) ? "ahead of no request" : "ahead of every request"));
  endtask

  // Runs that start 64 or more numbers behind or ahead of a full window, in every sequence bank.
  // The low six bits of each distance look like a run inside the window. Every run is an error that
  // changes nothing, so the next descriptor of the message waits until a good run comes.
  task automatic far_runs();
    desc_rec r;
    int m;
    int oldest;
    int next;
    int first [$];
    int count [$];
    for (int b = 0; b < 8; b++) begin
      m = 768 + 8 * b;
      ack_all(m);
      wait_idle(10);
      for (int k = 0; k < WINDOW; k++) r = route(gen.below(256), m);
      wait_idle(10);

      oldest = model.oldest_seq[m];
      next = model.next_seq[m];
      first = '{oldest - 64, oldest - 59, oldest - 121, oldest - 32768, next + 32, next + 44, next + 4080};
      count = '{1, 4, 2, 1, 2, 3, 5};
      foreach (first[i]) ack_q.push_back(ack_word(1, m, first[i] & 'hFFFF, count[i], 0, 0, 0));
      wait_link_quiet();

      watch = route(gen.below(256), m);
      cycles(60);
      if (watch.out_done) mismatch($sformatf("message %0d left with a full window after runs far from it", m));
      ack_q.push_back(ack_word(1, m, oldest, 1, 0, 0, 0));
      wait_idle(ACK_SETTLE);
      watch = null;
      r = cfg_read(A_STAT + S_ACK_ERRORS);
      wait_idle(10);
    end
  endtask

  // A same-message pair takes the last two numbers of a window that holds 30, and one run follows
  // at eight offsets from the pair, each at three phases of the link edge that takes the run, so
  // that in some of them the run is read one or two cycles after the pair whatever the latency of
  // the crossing. The run frees the oldest number, so the next descriptor must be served. Half of
  // the runs start one number below the window, which is an error that still frees the oldest.
  task automatic pair_then_run();
    desc_rec r;
    desc_rec following;
    int m;
    int oldest;
    bit late;
    longint take_ps;
    longint pair_ps;
    longint phase;
    longint center;
    logic [63:0] w;
    for (int b = 0; b < 8; b++) begin
      m = 832 + 8 * b;
      ack_all(m);
      wait_idle(10);

      // pairs of two messages of the bank, so that m is read every second cycle
      for (int k = 0; k < WINDOW - 2; k++) begin
        r = route(gen.below(256), m);
        r = route(gen.below(256), m + 64);
      end
      wait_idle(10);
      ack_all(m + 64);
      wait_idle(10);

      for (int j = 0; j < 48; j++) begin
        late = j >= 24;
        oldest = model.oldest_seq[m];
        w = ack_word(1, m, (oldest - int'(late)) & 'hFFFF, 1 + int'(late), 0, 0, 0);

        // link edge that takes the run, within an eighth of a core cycle of the chosen phase
        center = core_period_ps * (2 * ((j / 8) % 3) + 1) / 6;
        take_ps = next_link_edge(now_ps()) + 8 * link_period_ps;
        forever begin
          phase = (take_ps - core_start_ps) % core_period_ps - center;
          if (phase < 0) phase = -phase;
          if (phase < core_period_ps / 8 || core_period_ps - phase < core_period_ps / 8) break;
          take_ps += link_period_ps;
        end

        // The run goes on the link one link edge before the edge that takes it, and the pair one
        // core edge before the edge that accepts it.
        pair_ps = core_edge_time(core_edge_after(take_ps) + j % 8 - 4) - core_period_ps;
        if (pair_ps < take_ps - link_period_ps) begin
          wait_until_ps(pair_ps - 30);
          @(posedge clk_core);
          r = route(gen.below(256), m);
          r = route(gen.below(256), m);
        end
        wait_until_ps(take_ps - link_period_ps - 30);
        @(posedge clk_link);
        ack_q.push_back(w);
        if (pair_ps >= take_ps - link_period_ps) begin
          wait_until_ps(pair_ps - 30);
          @(posedge clk_core);
          r = route(gen.below(256), m);
          r = route(gen.below(256), m);
        end
        following = route(gen.below(256), m);
        for (int t = 0; t < 200 && !following.out_done; t++) cycles(1);
        if (!following.out_done)
          mismatch($sformatf("%s waits although a run freed its window", following.describe()));
        wait_idle(10);

        // back to 30 numbers outstanding
        ack_q.push_back(ack_word(1, m, model.oldest_seq[m], 2, 0, 0, 0));
        wait_idle(10);
      end
      wait_idle(ACK_SETTLE);
      r = cfg_read(A_STAT + S_ACK_ERRORS);
      wait_idle(10);
    end
  endtask

  // A descriptor waits on a full window while config reads of STAT_ACK_RUNS issue behind it, one a
  // cycle, and one run frees it at four offsets. The sequence unit serves a waiting request in the
  // read-modify-write that applies the run, so its output follows the first read that counts the
  // run by the same number of cycles in every bank and for every offset.
  task automatic wake_timing();
    desc_rec r;
    desc_rec held;
    desc_rec reads [$];
    int m;
    int counted;
    int distance;
    int reference;
    reference = -1;
    for (int b = 0; b < 8; b++) begin
      m = 896 + 8 * b;
      ack_all(m);
      wait_idle(10);
      for (int k = 0; k < WINDOW; k++) r = route(gen.below(256), m);
      wait_idle(10);

      for (int j = 1; j <= 4; j++) begin
        held = route(gen.below(256), m);
        reads.delete();
        for (int k = 0; k < 24; k++) reads.push_back(cfg_read(A_STAT + S_ACK_RUNS));
        while (!held.acc_edge) @(posedge clk_core);
        cycles(j);
        ack_q.push_back(ack_word(1, m, model.oldest_seq[m], 1, 0, 0, 0));
        wait_idle(10);

        counted = -1;
        foreach (reads[k])
          if (counted < 0 && reads[k].out[63:32] != reads[0].out[63:32]) counted = k;
        distance = int'(held.shown_edge - held.acc_edge) - counted;
        if (counted < 1) begin
          mismatch($sformatf("%s: the run was counted by read %0d of the reads held behind it", held.describe(), counted));
        end else if (reference < 0) begin
          reference = distance;
        end else if (distance != reference) begin
          mismatch($sformatf("%s: output %0d cycles after the read that counted its run, %0d elsewhere",
                             held.describe(), distance, reference));
        end
      end
    end
  endtask

  // In every sequence bank, runs on a full window whose last number is next_seq, one past the
  // window, with odd and even lengths. Each run clears the numbers below next_seq and counts once in
  // STAT_ACK_ERRORS. A second run then clears the rest of the window without error.
  task automatic edge_runs();
    desc_rec r;
    int m;
    int next;
    int count [$];
    count = '{3, 2, 31};
    for (int b = 0; b < 8; b++) begin
      m = 960 + 8 * b;
      foreach (count[i]) begin
        for (int k = 0; k < WINDOW; k++) r = route(gen.below(256), m);
        wait_idle(10);

        next = model.next_seq[m];
        ack_q.push_back(ack_word(1, m, (next - count[i] + 1) & 'hFFFF, count[i], 0, 0, 0));
        wait_link_quiet();
        wait_idle(ACK_SETTLE);
        r = expect_read(A_STAT + S_ACK_ERRORS, model.events[S_ACK_ERRORS].size());
        wait_idle(10);

        ack_q.push_back(ack_word(1, m, model.oldest_seq[m], WINDOW + 1 - count[i], 0, 0, 0));
        wait_link_quiet();
        wait_idle(ACK_SETTLE);
        r = expect_read(A_STAT + S_ACK_ERRORS, model.events[S_ACK_ERRORS].size());
        wait_idle(10);
      end
    end
  endtask

  task automatic test_window();
    desc_rec r;
    desc_rec first;
    desc_rec last;
    int path;
    longint bytes;
    int errors_sent;

    set_reg(A_INFLIGHT_SHIFT, 31);

    // a group with every entry invalid
    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 300), entry_word(0, p < 2, 0, 0));
    wait_idle(20);
    for (int k = 0; k < 40; k++) begin
      r = route(300, 9, 0, 512);
      r.exp_status = ST_NOPATH;
      if (k == 0) first = r;
      last = r;
    end
    wait_idle(20);
    if (last.out_edge - first.acc_edge > 40)
      mismatch($sformatf("40 no-path descriptors took %0d cycles", last.out_edge - first.acc_edge));
    r = route(5, 9);
    r.exp_status = ST_ROUTED;
    wait_idle(20);

    // same-message pairs
    for (int k = 0; k < 20; k++) r = route(gen.below(GROUPS), 40, 0, 100);
    wait_idle(20);

    // window full, released by an acknowledgment
    // Group 300 routes nowhere from here on, and a no-path descriptor takes no number. Routes that must
    // fill or wait on a window therefore use groups below 256.
    for (int k = 0; k < 32; k++) r = route(gen.below(256), 5);
    wait_idle(20);
    expect_full(5);
    watch = route(gen.below(256), 5);
    for (int k = 0; k < 6; k++) r = route(gen.below(GROUPS), 6 + k);
    cycles(200);
    if (watch.out_done) mismatch("descriptor left with a full window");
    ack_q.push_back(ack_word(1, 5, 0, 1, 0, 0, 0));
    wait_idle(20);
    watch = null;

    // duplicate, late and beyond-next runs
    for (int k = 0; k < 8; k++) r = route(10 + k, 4, 0, 1000);
    wait_idle(20);
    ack_q.push_back(ack_word(1, 4, 0, 4, 0, 0, 0));
    ack_q.push_back(ack_word(1, 4, 0, 2, 0, 0, 0));
    ack_q.push_back(ack_word(1, 4, 2, 3, 0, 0, 0));
    ack_q.push_back(ack_word(1, 4, 6, 4, 0, 0, 0));
    ack_q.push_back(ack_word(1, 4, 6, 1, 0, 0, 0));
    ack_q.push_back(ack_word(1, 4, 5, 1, 0, 0, 0));
    errors_sent = 4;
    wait_idle(20);
    for (int k = 0; k < 32; k++) r = route(gen.below(256), 4);
    wait_idle(20);
    expect_full(4);
    watch = route(gen.below(256), 4);
    cycles(100);
    if (watch.out_done) mismatch("descriptor of message 4 left with a full window");
    ack_q.push_back(ack_word(1, 4, 8, 32, 0, 0, 0));
    wait_idle(20);
    watch = null;

    window_race();

    // oversized credit, credits for paths 6 and 7, an empty acknowledgment
    path = 0;
    for (int p = 1; p < PATHS; p++)
      if (model.inflight_now(p) > model.inflight_now(path)) path = p;
    bytes = model.inflight_now(path);
    if (bytes == 0) mismatch("no in-flight bytes to overdraw");
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, path, bytes + 1000));
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 6, 100));
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 7, 100));
    ack_q.push_back(ack_word(0, 0, 0, 1, 0, 0, 0));
    errors_sent += 2;
    wait_idle(20);
    r = expect_read(A_INFLIGHT + path, 0);
    r = expect_read(A_STAT + S_UNDERFLOW, 1);
    r = expect_read(A_STAT + S_ACK_ERRORS, errors_sent);
    wait_idle(20);
    audit();

    // sequence banks, with the sweep off so that no issue cycle is lost
    set_reg(A_CTRL, 0);
    far_runs();
    pair_then_run();
    wake_timing();
    edge_runs();
    set_reg(A_CTRL, 1);
    audit();
  endtask

  task automatic test_link_reset();
    desc_rec last;
    int m;
    int group;
    int path;
    bit ack_due;
    bit note_due;
    int ack_axis;
    int ack_index;
    int note_axis;
    int note_index;
    logic [63:0] w;

    background(64, 64, 127);
    pct_read_entry = 10;
    note_pct = 4;
    for (int j = 0; j < 42; j++) begin
      ack_due = crossing_next(CROSS_ACK, RESET_LINK, ack_axis, ack_index);
      note_due = crossing_next(CROSS_NOTE, RESET_LINK, note_axis, note_index);
      if (!ack_due && !note_due) break;

      // acknowledgment crossing while the link reset falls
      if (ack_due) begin
        m = 900 + j;
        ag_hold[m] = 1'b1;
        for (int k = 0; k < 33; k++) last = route(gen.below(64), m);
        // The last two may form one pair, whose outputs wait together.
        while (model.next_seq[m] < 31) @(posedge clk_core);
        cycles(20);
        if (last.out_done) mismatch("descriptor left with a full window");
        ag_take(m, 1);
        // One byte from a path whose uncredited bytes cover it, so the counter cannot underflow.
        path = 0;
        for (int p = 1; p < PATHS; p++)
          if (ag_credit[p] > ag_credit[path]) path = p;
        w = ack_word(1, m, 0, 1, ag_credit[path] > 0, path, 1);
        if (ag_credit[path] > 0) ag_credit[path] -= 1;
        crossing_phase(ack_axis, ack_index);
        send_marked_ack(w);
        crossing_reset(CROSS_ACK, RESET_LINK, ack_axis, ack_index, ack_mark_a);
        crossing_record(CROSS_ACK, RESET_LINK, ack_mark_a, reset_assert_ps);
        ag_hold.delete(m);
        wait_out(last);
      end

      // notification crossing while the link reset falls
      if (note_due) begin
        group = gen.below(64);
        path = gen.below(PATHS);
        crossing_phase(note_axis, note_index);
        send_marked_note(group, path, 1 + j);
        crossing_reset(CROSS_NOTE, RESET_LINK, note_axis, note_index, cong_mark_a);
        crossing_record(CROSS_NOTE, RESET_LINK, cong_mark_a, reset_assert_ps);
        for (int k = 0; k < 4; k++) last = cfg_read(entry_addr(path, group));
        cycles(50);
      end
    end
    crossing_report("link_reset", RESET_LINK);

    // link resets at random points of the traffic
    for (int k = 0; k < 3; k++) begin
      cycles(gen.range(50, 200));
      link_reset(min_link_reset_ps() + gen.below(3) * link_period_ps);
    end
    cycles(100);
    stop_traffic();
    audit();
    link_streams();
  endtask

  // FULL-RATE LINK STREAMS
  // Every word has an effect of its own, so a word lost or taken twice by a crossing queue shows in
  // an entry, a window, an in-flight counter or a statistic.

  // Notifications in every link cycle, each to an entry of its own, with entry writes and routes
  // that keep the table writer busy. Each entry is read back once the stream has settled.
  task automatic note_stream(int words, int group_base);
    desc_rec r;
    longint taken;
    set_reg(A_CTRL, 0);
    for (int k = 0; k < words; k++) note(group_base + k / PATHS, k % PATHS, gen.below(256));
    gen_group_lo = group_base + words / PATHS + 1;
    gen_group_hi = gen_group_lo + 15;
    pct_write_entry = 20;
    pct_read_entry = 10;
    auto_desc = 1'b1;
    taken = cong_taken;
    while (cong_q.size() > words / 2) @(posedge clk_link);
    link_reset_while_full("link_reset");
    while (cong_q.size() > 0 || cong_live) @(posedge clk_link);
    $display("link_reset: notification stream, %0d of %0d words taken, %0d link reset with the queue full",
             cong_taken - taken, words, full_link_resets);
    if (cong_taken - taken != words) mismatch($sformatf("notification stream: %0d of %0d words taken", cong_taken - taken, words));
    stop_traffic();
    pct_write_entry = 0;
    pct_read_entry = 0;
    wait_idle(NOTE_SETTLE);
    for (int k = 0; k < words; k++) r = cfg_read(entry_addr(k % PATHS, group_base + k / PATHS));
    wait_idle(20);
    r = cfg_write(A_CTRL, 1);
    audit();
  endtask

  // Acknowledgments in every link cycle. Each run clears one number of a full window and each credit
  // returns a byte count of its own. The windows are then filled once more, which stops the run if a
  // number was left set.
  task automatic ack_stream(int message_base);
    desc_rec r;
    int m;
    int path;
    int first [8];
    int words;
    longint taken;
    bit crossing;
    longint left [PATHS];
    logic [63:0] w;

    ack_auto = 1'b0;
    ag_clear();
    for (int k = 0; k < 8 * WINDOW; k++) r = route(gen.below(GROUPS), message_base + k % 8, gen.below(4), gen.range(1000, 4000));
    wait_idle(20);
    ag_clear();
    for (int p = 0; p < PATHS; p++) left[p] = model.inflight_now(p);
    for (int i = 0; i < 8; i++) first[i] = model.oldest_seq[message_base + i];

    words = 8 * WINDOW + 64;
    for (int k = 0; k < words; k++) begin
      path = 0;
      for (int p = 1; p < PATHS; p++)
        if (left[p] > left[path]) path = p;
      if (k < 8 * WINDOW) begin
        m = k % 8;
        w = ack_word(1, message_base + m, first[m], 1, 1, path, 1 + k);
        first[m] = (first[m] + 1) & 'hFFFF;
      end else begin
        case (k % 4)
          0: w = ack_word(0, 0, 0, 1, 1, path, 1 + k);
          1: w = ack_word(1, message_base + 8, gen.below(65536), gen.range(1, 32), 1, path, 1 + k);
          2: w = ack_word(0, 0, 0, 1, 1, 6 + gen.below(2), 1 + k);
          default: w = ack_word(0, 0, 0, 1, 0, 0, 0);
        endcase
      end
      if (w[32] && int'(w[35:33]) < PATHS) left[path] -= 1 + k;
      ack_q.push_back(w);
    end
    // routes of other messages alongside, acknowledged only after the stream
    background(64, message_base + 16, message_base + 31);
    ack_auto = 1'b0;
    taken = ack_taken;
    while (ack_q.size() > words / 2) @(posedge clk_link);
    link_reset();
    crossing = last_ack_a > reset_assert_ps - 2 * link_period_ps;
    while (ack_q.size() > 0 || ack_live) @(posedge clk_link);
    $display("link_reset: acknowledgment stream, %0d of %0d words taken, link reset %0s a word taken in the two link cycles before",
             ack_taken - taken, words, crossing ? "with" : "without");
    if (ack_taken - taken != words) mismatch($sformatf("acknowledgment stream: %0d of %0d words taken", ack_taken - taken, words));
    if (!crossing) mismatch("acknowledgment stream: link reset with no word crossing");
    stop_traffic();
    ack_auto = 1'b1;
    wait_idle(ACK_SETTLE);
    for (int p = 0; p < PATHS; p++) r = expect_read(A_INFLIGHT + p, model.inflight_now(p));
    wait_idle(20);

    // every window full once more
    ack_auto = 1'b0;
    for (int k = 0; k < 8 * WINDOW; k++) r = route(gen.below(GROUPS), message_base + k % 8);
    wait_idle(20);
    ag_clear();
    for (int i = 0; i < 8; i++) ack_all(message_base + i);
    ack_auto = 1'b1;
    audit();
  endtask

  // Words eight apart share a queue slot and always differ, so a word written over an unread one moves
  // a count between STAT_CREDIT_UNDERFLOW and STAT_ACK_ERRORS. Word 9, which an overfilled queue writes
  // over word 1, counts two errors, so no exchange in another slot can balance it.
  function automatic logic [63:0] fill_ack(int k);
    if (k == QUEUE_DEPTH + 1) return ack_word(1, 0, k, 1, 1, 7, 1 + k);
    if ((k / QUEUE_DEPTH) % 2 == 1) return ack_word(1, 0, k, 1, 0, 0, 0);
    return ack_word(0, 0, 0, 1, 1, k % PATHS, 1 + k);
  endfunction

  // Both queues filled while the core initializes after a reset, with the stream starting in a
  // different link cycle each time. Each notification has an entry of its own.
  task automatic init_fill(int rounds, int group_base);
    desc_rec r;
    int words;
    for (int j = 0; j < rounds; j++) begin
      core_reset();
      delay_ps(j * link_period_ps);
      words = 3 * QUEUE_DEPTH;
      for (int k = 0; k < words; k++) begin
        ack_q.push_back(fill_ack(k));
        note(group_base + k / PATHS, k % PATHS, 1 + k);
      end
      wait_ready();
      wait_idle(NOTE_SETTLE);
      for (int k = 0; k < words; k++) r = cfg_read(entry_addr(k % PATHS, group_base + k / PATHS));
      wait_idle(20);
      audit();
      $display("link_reset: after core reset %0d, %0d notifications and %0d acknowledgments taken before the first fall, %0d and %0d in all",
               j, cong_first_fall, ack_first_fall, cong_taken, ack_taken);
      if (cong_first_fall < 0 || ack_first_fall < 0) mismatch("a queue was not filled during the init sweep");
      if (cong_taken < 2 * QUEUE_DEPTH || ack_taken < 2 * QUEUE_DEPTH)
        mismatch($sformatf("queue pointers did not wrap after core reset %0d", j));
    end
  endtask

  task automatic link_streams();
    stop_traffic();
    ack_auto = 1'b1;
    wait_idle(20);
    note_stream(324, 640);
    ack_stream(720);
    init_fill(3, 700);
    $display("link_reset: notification queue seen full at %0d of 16 read positions (0x%04h), acknowledgment queue at %0d (0x%04h)",
             $countones(cong_full_at), cong_full_at, $countones(ack_full_at), ack_full_at);
    for (int k = 0; k < 16; k++)
      if (!cong_full_at[k]) mismatch($sformatf("notification queue not seen full at read position %0d", k));
    // The interface gives no count of words at which a ready falls, so the position at which the
    // acknowledgment queue fills (only during the init sweep) is not the bench's to fix.
    if (ack_full_at == '0) mismatch("acknowledgment queue never seen full");
  endtask

  task automatic test_core_reset();
    desc_rec r;
    int group;
    int path;
    int kind;
    int axis;
    int index;

    background(64, 0, 127);
    pct_read_entry = 10;
    note_pct = 4;

    // each reset alone, then both, at the minimum lengths
    cycles(300);
    core_reset();
    wait_ready();
    cycles(200);
    link_reset();
    cycles(200);
    both_reset();
    wait_ready();
    cycles(200);

    // overlapping resets, core released first
    assert_resets(1'b1, 1'b0);
    delay_ps(2 * link_period_ps);
    assert_resets(1'b0, 1'b1);
    delay_ps(min_core_reset_ps());
    release_resets(1'b1, 1'b0);
    delay_ps(3 * link_period_ps);
    release_resets(1'b0, 1'b1);
    wait_ready();
    cycles(200);
    stop_traffic();
    wait_idle(50);

    // rst_core_n alone and with rst_link_n in each cycle of a notification and an acknowledgment
    // crossing, both taken at one link edge
    for (int rst = RESET_CORE; rst <= RESET_BOTH; rst++) forever begin
      if (crossing_next(CROSS_NOTE, rst, axis, index)) kind = CROSS_NOTE;
      else if (crossing_next(CROSS_ACK, rst, axis, index)) kind = CROSS_ACK;
      else break;
      group = gen.below(64);
      path = gen.below(PATHS);
      crossing_phase(axis, index);
      ack_mark = ack_word(1, 1000, 0, 1, 1, 0, 123);
      ack_mark_a = -1;
      ack_q.push_back(ack_mark);
      cong_mark = note_word(group, path, 77);
      cong_mark_a = -1;
      cong_q.push_back(cong_mark);
      while (cong_mark_a < 0 || ack_mark_a < 0) @(posedge clk_link);
      crossing_reset(kind, rst, axis, index, (kind == CROSS_NOTE) ? cong_mark_a : ack_mark_a);
      crossing_record(CROSS_NOTE, rst, cong_mark_a, reset_assert_ps);
      crossing_record(CROSS_ACK, rst, ack_mark_a, reset_assert_ps);
      wait_ready();
      r = cfg_read(entry_addr(path, group));
      r = expect_read(A_STAT + S_CONG_APPLIED, 0);
      r = expect_read(A_STAT + S_ACK_ERRORS, 0);
      r = expect_read(A_STAT + S_UNDERFLOW, 0);
      r = expect_read(A_INFLIGHT + 0, 0);
      wait_idle(20);
    end
    crossing_report("core_reset", RESET_CORE);
    crossing_report("core_reset", RESET_BOTH);

    // Both crossing queues filled while the core initializes its tables and windows, so that a word
    // lost, taken twice or written over another shows in the entries and statistics.
    core_reset();
    for (int k = 0; k < 20; k++) begin
      ack_q.push_back(fill_ack(k));
      note(30 + k % 10, k % PATHS, 10 * k);
    end
    wait_ready();
    wait_idle(50);
    for (int k = 0; k < 20; k++) r = cfg_read(entry_addr(k % PATHS, 30 + k % 10));
    wait_idle(20);
    audit();
    $display("core_reset: during the init sweep, %0d notifications and %0d acknowledgments taken before the first fall",
             cong_first_fall, ack_first_fall);
    if (cong_first_fall < 0 || ack_first_fall < 0) mismatch("a queue was not filled during the init sweep");

    // link transfers held across each reset are taken in the first cycle after it
    assert_resets(1'b1, 1'b0);
    note(5, 2, 99);
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 1, 10));
    delay_ps(min_core_reset_ps());
    release_resets(1'b1, 1'b0);
    wait_ready();
    wait_idle(50);
    r = cfg_read(entry_addr(2, 5));
    r = expect_read(A_STAT + S_UNDERFLOW, 1);
    wait_idle(20);
    assert_resets(1'b0, 1'b1);
    note(6, 3, 98);
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 1, 10));
    delay_ps(min_link_reset_ps());
    release_resets(1'b0, 1'b1);
    wait_idle(50);
    r = cfg_read(entry_addr(3, 6));
    r = expect_read(A_STAT + S_UNDERFLOW, 2);
    wait_idle(20);
    audit();
    mask_core_reset();
  endtask

  // PATH_MASK set through traffic and a core reset, after which it reads 0 and the paths that were
  // masked are chosen again.
  task automatic mask_core_reset();
    desc_rec r;
    logic [5:0] masked;

    masked = 6'b100111;
    set_reg(A_PATH_MASK, {26'd0, masked});
    r = expect_read(A_PATH_MASK, {26'd0, masked});
    background(64, 0, 127);
    pct_read_entry = 10;
    note_pct = 4;
    cycles(300);
    auto_desc = 1'b0;
    stim_q.delete();
    core_reset();
    note_pct = 0;
    wait_ready();

    r = expect_read(A_PATH_MASK, 0);
    r = route(520, 300);
    r = cfg_write(A_INFLIGHT_SHIFT, 31);
    for (int p = 0; p < PATHS; p++) begin
      if (!masked[p]) continue;
      for (int q = 0; q < PATHS; q++) r = cfg_write(entry_addr(q, 510 + p), entry_word(q == p, 0, 0, 0));
      r = route(510 + p, 301 + p);
      r.exp_path = p;
    end
    wait_idle(20);
    audit();
  endtask

  task automatic test_backpressure();
    int lane;
    lane = (seed % 2 == 0) ? 1 : 0;
    background(64, 0, 11);
    pct_write_reg = 6;
    pct_read_reg = 6;
    pct_write_entry = 6;
    pct_read_entry = 6;
    slot_mode = 2;
    ack_pct = 60;
    note_pct = 5;
    for (int k = 0; k < 10; k++) begin
      ready_pct[lane] = (k % 3 == 0) ? 80 : 35;
      cycles(400);
      ready_pct[lane] = 0;
      cycles(gen.range(5, 40));
    end
    ready_pct[lane] = 100;
    stop_traffic();
    audit();
    intake_fill();
    audit();
  endtask

  // INTAKE OCCUPANCY
  // With both dec_ready low nothing leaves, so the block fills up: two outputs in each lane's skid,
  // PAIR_SLOTS pairs in the pair queue, and then the intake queue. Once the queues behind the intake
  // are full, its occupancy is what is outstanding less what they hold.
  localparam int BEYOND_INTAKE = 2 * 2 + 2 * 16;   // skids and pair queue, in descriptors
  localparam int INTAKE_DEPTH  = 8;

  longint      intake_serial_base = 0;
  longint      intake_out_base = 0;

  function automatic int intake_outstanding();
    return int'((next_serial - intake_serial_base) - (outputs_total - intake_out_base));
  endfunction

  // desc_ready is high exactly when two intake entries are free. Each edge is judged after the
  // scoreboard has taken it.
  task automatic intake_window(int length, string where);
    int held;
    int entries;
    bit expected;
    repeat (length) begin
      @(core_pre);
      delay_ps(1);
      held = intake_outstanding();
      entries = (held > BEYOND_INTAKE) ? held - BEYOND_INTAKE : 0;
      expected = entries <= INTAKE_DEPTH - 2;
      if (desc_ready !== expected)
        mismatch($sformatf("%s: desc_ready %b with %0d descriptors held, %0d of them in the intake",
                           where, desc_ready, held, entries));
    end
  endtask

  // One output leaves on each lane.
  task automatic release_one();
    @(posedge clk_core);
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    @(posedge clk_core);
    ready_pct[0] = 0;
    ready_pct[1] = 0;
  endtask

  task automatic intake_fill();
    desc_rec r;
    int message;
    int singles;

    stop_traffic();
    slot_mode = 0;
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_idle(30);
    intake_serial_base = next_serial;
    intake_out_base = outputs_total;
    message = 300;

    // pairs into a stalled block, until the intake is full
    ready_pct[0] = 0;
    ready_pct[1] = 0;
    for (int k = 0; k < BEYOND_INTAKE + INTAKE_DEPTH + 2; k++) r = route(gen.below(GROUPS), message++);
    cycles(80);
    intake_window(30, "stalled block");
    if (intake_outstanding() != BEYOND_INTAKE + INTAKE_DEPTH)
      mismatch($sformatf("stalled block took %0d descriptors, not %0d", intake_outstanding(), BEYOND_INTAKE + INTAKE_DEPTH));

    // one pair out at a time, and the waiting pair refills the intake
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 2; j++) r = route(gen.below(GROUPS), message++);
      release_one();
      cycles(30);
      intake_window(20, "intake refilled by pairs");
    end

    // the intake emptied two entries at a time
    while (stim_q.size() > 0 || offer_live) begin
      release_one();
      cycles(30);
    end
    for (int k = 0; k < INTAKE_DEPTH / 2; k++) begin
      release_one();
      cycles(30);
      intake_window(10, "intake drained");
    end

    // lone descriptors in either slot, until the intake holds seven
    singles = 0;
    for (int k = 0; k < INTAKE_DEPTH + 2; k++) begin
      r = route(gen.below(GROUPS), message++);
      slot_one_next = (k % 2 == 1);
      cycles(30);
      if (r.acc_edge > 0) singles++;
      intake_window(10, "lone descriptors");
    end
    if (intake_outstanding() != BEYOND_INTAKE + INTAKE_DEPTH - 1)
      mismatch($sformatf("lone descriptors left %0d held, not %0d", intake_outstanding(), BEYOND_INTAKE + INTAKE_DEPTH - 1));

    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_idle(30);
    $display("intake: %0d of %0d lone descriptors taken into a stalled block", singles, INTAKE_DEPTH + 2);
  endtask

  function automatic int read_age(desc_rec r);
    return int'(r.out[45:40]);
  endfunction

  // Sweep steps of rows 0 to 7 after the power-up reset, with SWEEP_INTERVAL never written. Around each
  // due time an entry of the row is read in every cycle, and the first read to see age 1 marks the step.
  // The read's delay is free but equal for every step in an otherwise empty block, so the marks must be
  // exactly one interval apart. The first mark may stray from one interval after desc_ready rose by the
  // four cycles that a step takes from due to written.
  task automatic sweep_spacing();
    desc_rec polls [$];
    longint marks [SPACING_STEPS];
    longint due;
    int interval;
    int group;
    bit seen;
    string gaps;

    interval = int'(reg_reset(A_SWEEP_INTERVAL));
    due = ready_edge + interval;
    for (int k = 0; k < SPACING_STEPS; k++) begin
      polls.delete();
      group = 4 * k + k % 4;
      while (core_edges < due - SPACING_WINDOW) @(posedge clk_core);
      seen = 1'b0;
      while (!seen && core_edges <= due + SPACING_WINDOW) begin
        polls.push_back(cfg_read(entry_addr(k % PATHS, group)));
        @(posedge clk_core);
        foreach (polls[i]) if (polls[i].out_done && read_age(polls[i]) != 0) seen = 1'b1;
      end
      wait_idle(10);

      marks[k] = -1;
      foreach (polls[i])
        if (marks[k] < 0 && read_age(polls[i]) != 0) marks[k] = polls[i].acc_edge;
      if (marks[k] < 0) begin
        mismatch($sformatf("no sweep step of row %0d seen within %0d cycles of edge %0d", k, SPACING_WINDOW, due));
        return;
      end
      if (k == 0 && (marks[0] - ready_edge < interval - 4 || marks[0] - ready_edge > interval + 4))
        mismatch($sformatf("first sweep step seen %0d cycles after desc_ready rose, not %0d", marks[0] - ready_edge,
                           interval));
      if (k > 0 && marks[k] - marks[k - 1] != interval)
        mismatch($sformatf("sweep step of row %0d seen %0d cycles after row %0d, not %0d", k, marks[k] - marks[k - 1],
                           k - 1, interval));
      due = marks[k] + interval;
    end

    gaps = "";
    for (int k = 1; k < SPACING_STEPS; k++) gaps = {gaps, $sformatf(" %0d", marks[k] - marks[k - 1])};
    $display("sweep: row 0 aged %0d cycles after desc_ready rose, rows 1 to %0d after%s cycles", marks[0] - ready_edge,
             SPACING_STEPS - 1, gaps);
  endtask

  task automatic test_sweep();
    desc_rec r;
    int group;

    sweep_spacing();

    // notifications and sweep steps every few cycles, lookups of other rows
    set_reg(A_SWEEP_INTERVAL, 16);
    set_reg(A_AGING, 32'hFF3C);
    set_reg(A_INFLIGHT_SHIFT, 31);
    for (int g = 0; g < 64; g++)
      for (int p = 0; p < PATHS; p++)
        r = cfg_write(entry_addr(p, g), entry_word(gen.chance(95), gen.below(2), 0, gen.below(256)));
    wait_idle(20);
    background(64, 0, 255);
    pct_read_entry = 25;
    note_group_lo = 64;
    note_group_hi = 127;
    note_pct = 25;
    cycles(3000);
    stop_traffic();
    pct_read_entry = 0;
    wait_idle(20);

    // aging to the stale age; an interval below 16 acts as 16
    set_reg(A_AGING, 32'h4D03);
    set_reg(A_SWEEP_INTERVAL, 5);
    for (int g = 200; g < 216; g++)
      for (int p = 0; p < PATHS; p++)
        r = cfg_write(entry_addr(p, g), entry_word(1, p < 2, (g < 208) ? (g - 200) % 4 : 60 + p % 4, 150));
    wait_idle(20);
    for (int pass = 0; pass < 4; pass++) begin
      cycles(4200);
      if (pass == 1)
        for (int k = 0; k < 6; k++) note(200 + gen.below(16), gen.below(PATHS), 33);
      for (int g = 200; g < 216; g++)
        for (int p = 0; p < PATHS; p++) r = cfg_read(entry_addr(p, g));
      wait_idle(10);
    end
    audit();
  endtask

  // A decision accepted four or more cycles ahead of a route must be in that route's cost. Path 0
  // holds 500 bytes, the first route takes path 1 with 1,000, and the second must then take path 0.
  task automatic inflight_ahead();
    desc_rec r;
    desc_rec early_route;
    desc_rec late_route;
    ack_auto = 1'b0;
    ag_clear();

    // The sweep is off for these routes. A sweep step that delays the first route's issue leaves the
    // two issues three cycles apart, where the cost may still miss the decision.
    set_reg(A_CTRL, 0);
    set_reg(A_INFLIGHT_SHIFT, 0);
    set_reg(A_BIAS + 0, 0);
    for (int p = 0; p < PATHS; p++) begin
      r = cfg_write(entry_addr(p, 601), entry_word(p == 0, 1, 0, 0));
      r = cfg_write(entry_addr(p, 602), entry_word(p < 2, 1, 0, 0));
    end
    wait_idle(20);
    for (int gap = 1; gap <= 6; gap++) begin
      for (int p = 0; p < PATHS; p++)
        if (model.inflight_now(p) > 0) ack_q.push_back(ack_word(0, 0, 0, 1, 1, p, model.inflight_now(p)));
      wait_idle(60);
      r = route(601, 700 + gap, 0, 500);
      r.exp_path = 0;
      wait_idle(20);
      early_route = route(602, 700 + gap, 0, 1000);
      early_route.exp_path = 1;
      while (early_route.acc_edge == 0) @(posedge clk_core);
      cycles(gap - 1);
      late_route = route(602, 700 + gap, 0, 1000);
      while (late_route.acc_edge == 0) @(posedge clk_core);
      if (late_route.acc_edge - early_route.acc_edge >= 4) late_route.exp_path = 0;
      wait_idle(20);
      $display("inflight: route %0d cycles behind a decision took path %0d", late_route.acc_edge - early_route.acc_edge,
               late_route.out[134:132]);
    end
    set_reg(A_CTRL, 1);
    audit();
    ack_auto = 1'b1;
  endtask

  // The in-flight counter of a masked path goes on adding and crediting, and its value decides the
  // choice again once the path is unmasked.
  task automatic mask_inflight();
    desc_rec r;
    ack_auto = 1'b0;
    set_reg(A_INFLIGHT_SHIFT, 31);
    r = cfg_write(A_WEIGHT + 0, 1);
    r = cfg_write(A_BIAS + 0, 0);
    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 604), entry_word(p >= 4, 0, 0, (p == 4) ? 0 : 10));
    for (int m = 1000; m < 1008; m++) ack_all(m);
    for (int p = 0; p < PATHS; p++)
      if (model.inflight_now(p) > 0) ack_q.push_back(ack_word(0, 0, 0, 1, 1, p, model.inflight_now(p)));
    wait_idle(60);

    // decisions on path 4 on both sides of the mask write
    for (int k = 0; k < 8; k++) begin
      r = route(604, 1000 + k, 0, 1000);
      r.exp_path = 4;
    end
    r = cfg_write(A_PATH_MASK, 32'h10);
    for (int k = 0; k < 8; k++) begin
      r = route(604, 1000 + k, 0, 700);
      r.exp_path = 5;
    end
    wait_idle(20);
    r = expect_read(A_INFLIGHT + 4, 8000);
    r = expect_read(A_INFLIGHT + 5, 5600);

    // credits for the masked path
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 4, 3000));
    wait_idle(60);
    r = expect_read(A_INFLIGHT + 4, 5000);
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 4, 2500));
    wait_idle(60);
    r = expect_read(A_INFLIGHT + 4, 2500);
    wait_idle(20);

    // Unmasked with a shift of 1, path 4 costs 1,250 against 2,800 for path 5. Without the two
    // credits it would cost 4,000 and lose.
    set_reg(A_INFLIGHT_SHIFT, 1);
    r = cfg_write(entry_addr(5, 604), entry_word(1, 0, 0, 0));
    r = cfg_write(A_PATH_MASK, 0);
    r = route(604, 1000, 0, 64);
    r.exp_path = 4;
    wait_idle(20);

    // an oversized credit while masked empties the counter and counts an underflow
    r = cfg_write(A_PATH_MASK, 32'h10);
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 4, 10000));
    wait_idle(60);
    r = expect_read(A_INFLIGHT + 4, 0);
    r = expect_read(A_STAT + S_UNDERFLOW, model.events[S_UNDERFLOW].size());
    r = cfg_write(A_PATH_MASK, 0);
    for (int m = 1000; m < 1008; m++) ack_all(m);
    audit();
  endtask

  task automatic test_inflight();
    desc_rec r;
    set_reg(A_INFLIGHT_SHIFT, 4);
    background(256, 0, MESSAGES - 1);
    gen_len_hi = 1500;
    ack_pct = 50;
    for (int k = 0; k < 60; k++) begin
      cycles(50);
      for (int p = 0; p < PATHS; p++) r = cfg_read(A_INFLIGHT + p);
    end
    stop_traffic();
    audit();
    inflight_ahead();

    // two decisions and a credit on one counter in one cycle
    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 600), entry_word(p == 3, 0, 0, 0));
    wait_idle(20);
    ack_auto = 1'b0;
    gen_group_lo = 600;
    gen_group_hi = 600;
    gen_len_lo = 1000;
    gen_len_hi = 2000;
    auto_desc = 1'b1;
    cycles(100);
    for (int k = 0; k < 900; k++) begin
      if (ack_q.size() < 2) ack_q.push_back(ack_word(0, 0, 0, 1, 1, 3, 500));
      @(posedge clk_link);
    end
    stop_traffic();
    audit();

    // the counter saturates at 2^24 - 1 and a credit of that size empties it
    set_reg(A_INFLIGHT_SHIFT, 31);
    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 603), entry_word(p == 5, 0, 0, 0));
    for (int m = 960; m < 976; m++) ack_all(m);
    wait_idle(20);
    for (int k = 0; k < 264; k++) r = route(603, 960 + k % 16, 0, 65535);
    wait_idle(20);
    r = expect_read(A_INFLIGHT + 5, 32'hFF_FFFF);
    wait_idle(20);
    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 5, 64'hFF_FFFF));
    for (int m = 960; m < 976; m++) ack_all(m);
    audit();
    mask_inflight();
  endtask

  task automatic test_random();
    desc_rec r;
    set_reg(A_SWEEP_INTERVAL, 16);
    set_reg(A_AGING, 32'h3C05);
    background(128, 0, 63);
    pct_write_reg = 4;
    pct_read_reg = 5;
    pct_write_entry = 5;
    pct_read_entry = 8;
    slot_mode = 2;
    ready_pct[0] = 70;
    ready_pct[1] = 70;
    ack_pct = 70;
    note_pct = 20;
    note_bad_paths = 1'b1;
    for (int k = 0; k < 10; k++) begin
      cycles(250);
      ack_q.push_back(ack_word(1, 1000 + gen.below(24), gen.below(65536), gen.range(1, 32),
                               gen.chance(50), gen.below(8), 0));
    end
    link_reset_while_full("random");
    $display("random: %0d link reset with the notification queue full", full_link_resets);
    cycles(1500);
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    cycles(1000);

    // PATH_MASK writes and reads among the traffic
    pct_mask = 3;
    ready_pct[0] = 70;
    ready_pct[1] = 70;
    cycles(1500);
    pct_mask = 0;
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    stop_traffic();
    r = cfg_write(A_PATH_MASK, 0);
    r.exp_status = ST_WRITTEN;
    audit();
  endtask

  task automatic test_xcheck();
    background(32, 0, 31);
    pct_read_entry = 10;
    pct_read_reg = 5;
    pct_write_entry = 3;
    note_pct = 10;
    slot_mode = 2;
    ready_pct[0] = 80;
    ready_pct[1] = 80;
    cycles(400);
    link_reset();
    cycles(100);
    core_reset();
    wait_ready();
    cycles(200);
    both_reset();
    wait_ready();
    cycles(200);
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    stop_traffic();
    audit();
    $display("xcheck: control outputs known at %0d core and %0d link edges", known_core_samples, known_link_samples);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "regmap":       test_regmap();
      "visibility":   test_visibility();
      "window":       test_window();
      "link_reset":   test_link_reset();
      "core_reset":   test_core_reset();
      "backpressure": test_backpressure();
      "sweep":        test_sweep();
      "inflight":     test_inflight();
      "random":       test_random();
      "xcheck":       test_xcheck();
      "write_order":  write_order();
      default:        abort_run({"unknown test ", test_name});
    endcase
  endtask

  // MAIN
  initial begin
    real period_ns;
    longint link_offset;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    gen = new(longint'(seed) + 1000 * test_name.len() + test_name.getc(0));
    core_period_ps = longint'(period_ns * 1000.0);
    link_period_ps = 1111;
    if (seed != 1) link_period_ps = 1111 + gen.range(-5, 5);
    link_offset = gen.range(50, 1050);
    core_start_ps = 1000;
    link_start_ps = 1000 + link_offset;
    model = new(core_period_ps);
    lane_serial[0] = -1;
    lane_serial[1] = -1;
    hold[0] = 1'b0;
    hold[1] = 1'b0;
    offer[0] = null;
    offer[1] = null;
    watch = null;
    ag_clear();
    $display("arlb_tb: test %s seed %0d, clk_core %0d ps, clk_link %0d ps offset %0d ps",
             test_name, seed, core_period_ps, link_period_ps, link_offset);

    fork
      run_core_clock();
      run_link_clock();
      core_loop();
      link_loop();
    join_none

    // power-up reset of both domains
    delay_ps(200);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    cycles(2);
    core_acted = 1'b1;
    link_acted = 1'b1;
    cycles(6);
    release_resets(1'b1, 1'b1);
    wait_ready();

    run_test();
    finish_run();
  end

endmodule
