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
  int          read_entry_path = -1;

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
  int          cong_recent = 0;
  int          ack_recent = 0;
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
  bit          core_reset_seen_edge = 0;
  longint      core_release_edge = -1;
  longint      link_release_ps = -1;
  longint      link_release_limit = 0;
  bit          link_ready_wait = 0;

  // THROUGHPUT
  bit          meas_on = 0;
  longint      meas_outputs = 0;
  longint      meas_cycles = 0;

  // TIME AND EDGES
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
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
    r = make_config(KIND_READ, addr, (addr_class(addr) == 0) ? 32'd0 : gen.word());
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
      return make_config(KIND_READ, addr, (addr_class(addr) == 0) ? 32'd0 : gen.word());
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
    cls = (gen_class >= 0) ? gen_class : gen.below(4);
    return make_route(gen.range(gen_group_lo, gen_group_hi), gen_message(), cls, gen.range(gen_len_lo, gen_len_hi));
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
    if (r.kind() != KIND_ROUTE && lane != 0)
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
      if (desc_ready === 1'b1) core_release_edge = -1;
      else if (n - core_release_edge > 300) abort_run($sformatf("desc_ready still low %0d cycles after core reset", n - core_release_edge));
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
          else if (slot_mode == 2 && gen.chance(30)) begin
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

    if (link_acted && ($isunknown(lnk_cong_ready) || $isunknown(lnk_ack_ready)))
      mismatch($sformatf("link edge %0d: lnk_cong_ready %b or lnk_ack_ready %b unknown", n, lnk_cong_ready, lnk_ack_ready));

    if (in_reset) begin
      if (lnk_cong_ready !== 1'b0 || lnk_ack_ready !== 1'b0)
        mismatch($sformatf("link edge %0d: link ready high in reset", n));
      return;
    end

    if (link_ready_wait && a > link_release_limit) begin
      if (lnk_cong_ready !== 1'b1 || lnk_ack_ready !== 1'b1)
        mismatch($sformatf("link edge %0d: link readies %b%b not back after reset", n, lnk_cong_ready, lnk_ack_ready));
      link_ready_wait = 1'b0;
    end

    cong_recent = (cong_recent > 0) ? cong_recent - 1 : 0;
    ack_recent = (ack_recent > 0) ? ack_recent - 1 : 0;
    if (lnk_cong_valid && lnk_cong_ready === 1'b1) begin
      model.note_accept(a, core_edge_after(a), lnk_cong_data);
      last_note_a = a;
      if (lnk_cong_data === cong_mark) cong_mark_a = a;
      cong_live = 1'b0;
      cong_recent += 3;
    end
    if (lnk_ack_valid && lnk_ack_ready === 1'b1) begin
      model.ack_accept(a, core_edge_after(a), lnk_ack_data);
      last_ack_a = a;
      if (lnk_ack_data === ack_mark) ack_mark_a = a;
      ack_live = 1'b0;
      ack_recent += 3;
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

  // Resets change only where no edge of either clock follows within 120 ps.
  task automatic wait_reset_point();
    longint t;
    forever begin
      t = now_ps();
      if (next_core_edge(t) - t >= 120 && next_link_edge(t) - t >= 120 && t - (next_core_edge(t) - core_period_ps) >= 10) break;
      delay_ps(7);
    end
  endtask

  task automatic assert_resets(bit core, bit link);
    wait_reset_point();
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_seen_edge = 1'b0;
      drop_outstanding();
    end
    if (link) rst_link_n = 1'b0;
    link_ready_wait = 1'b0;
    delay_ps(1);
    if (core && desc_ready !== 1'b0) mismatch("desc_ready did not fall at once with rst_core_n");
    if (lnk_cong_ready !== 1'b0 || lnk_ack_ready !== 1'b0) mismatch("link readies did not fall at once with a reset");
  endtask

  task automatic release_resets(bit core, bit link);
    longint t;
    wait_reset_point();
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
      link_release_limit = t + (core ? 12 : 4) * link_period_ps;
      if (!core && (cong_recent > 8 || ack_recent > 8)) link_release_limit = t + 40 * link_period_ps;
      link_ready_wait = 1'b1;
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
    real random_rate;
    real single_rate;
    real stride_rate;
    real lowest;
    ack_auto = 1'b1;
    note_every = 32;
    background(GROUPS, 0, MESSAGES - 1);
    measure(0, 0, random_rate);
    measure(1, 40, single_rate);
    measure(2, 3, stride_rate);
    stop_traffic();
    audit();
    lowest = random_rate;
    if (single_rate < lowest) lowest = single_rate;
    if (stride_rate < lowest) lowest = stride_rate;
    $display("workload: random %0.3f, single message %0.3f, stride of eight %0.3f decisions per cycle",
             random_rate, single_rate, stride_rate);
    $display("FIGURE decisions_per_cycle %0.2f", lowest);
  endtask

  task automatic test_latency();
    desc_rec first;
    desc_rec second;
    int worst;
    int latency;
    set_reg(A_CTRL, 0);
    wait_idle(50);
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      first = route(gen.below(GROUPS), 100 + i, i % 4, 256);
      if (i % 2 == 1) second = route(gen.below(GROUPS), 200 + i, 0, 512);
      wait_idle(30);
      latency = int'(first.shown_edge - first.acc_edge);
      if (latency > worst) worst = latency;
      if (latency != 7) mismatch($sformatf("%s: presented %0d cycles after acceptance, not 7", first.describe(), latency));
      if (i % 2 == 1 && second.shown_edge - second.acc_edge != 7)
        mismatch($sformatf("%s: presented %0d cycles after acceptance, not 7", second.describe(), second.shown_edge - second.acc_edge));
    end
    audit();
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

    rw = '{A_CTRL, A_SWEEP_INTERVAL, A_AGING, A_INFLIGHT_SHIFT};
    for (int c = 0; c < 4; c++) rw.push_back(A_WEIGHT + c);
    for (int c = 0; c < 4; c++) rw.push_back(A_BIAS + c);

    // reset values
    foreach (rw[i]) r = expect_read(rw[i], reg_reset(rw[i]));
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
    bad = '{'h0000C, 'h0000F, 'h00016, 'h0001F, 'h00028, 'h0003F, 'h00040, 'h0FFFF,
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
  endtask

  task automatic notify_rounds(int rounds, int group, int path, ref bit toggle);
    int burst;
    for (int i = 0; i < rounds; i++) begin
      cycles(gen.range(6, 30));
      burst = gen.range(1, 4);
      for (int b = 0; b < burst; b++) begin
        if (gen.chance(75)) begin
          note(group, path, toggle ? 10 : 200);
          toggle = !toggle;
        end else begin
          note(group, gen.below(PATHS), gen.range(60, 140));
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
    for (int k = 0; k < 32; k++) r = route(gen.below(GROUPS), 5);
    wait_idle(20);
    watch = route(gen.below(GROUPS), 5);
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
    for (int k = 0; k < 32; k++) r = route(gen.below(GROUPS), 4);
    wait_idle(20);
    watch = route(gen.below(GROUPS), 4);
    cycles(100);
    if (watch.out_done) mismatch("descriptor of message 4 left with a full window");
    ack_q.push_back(ack_word(1, 4, 8, 32, 0, 0, 0));
    wait_idle(20);
    watch = null;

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
  endtask

  task automatic test_link_reset();
    desc_rec last;
    int m;
    int group;
    int path;
    logic [63:0] w;

    background(64, 64, 127);
    pct_read_entry = 10;
    note_pct = 4;
    for (int j = 0; j < 6; j++) begin
      // acknowledgment crossing while the link reset falls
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
      send_marked_ack(w);
      wait_until_ps(ack_mark_a + j * link_period_ps + 300);
      link_reset();
      ag_hold.delete(m);
      wait_out(last);

      // notification crossing while the link reset falls
      group = gen.below(64);
      path = gen.below(PATHS);
      send_marked_note(group, path, 1 + j);
      wait_until_ps(cong_mark_a + j * link_period_ps + 300);
      link_reset();
      for (int k = 0; k < 4; k++) last = cfg_read(entry_addr(path, group));
      cycles(50);
    end

    // link resets at random points of the traffic
    for (int k = 0; k < 3; k++) begin
      cycles(gen.range(50, 200));
      link_reset(min_link_reset_ps() + gen.below(3) * link_period_ps);
    end
    cycles(100);
    stop_traffic();
    audit();
  endtask

  task automatic test_core_reset();
    desc_rec r;
    int group;
    int path;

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

    // rst_core_n in each link cycle of a crossing notification and acknowledgment
    for (int j = 0; j < 6; j++) begin
      group = gen.below(64);
      path = gen.below(PATHS);
      ack_q.push_back(ack_word(1, 1000, 0, 1, 1, 0, 123));
      send_marked_note(group, path, 77);
      wait_until_ps(cong_mark_a + j * link_period_ps + 300);
      core_reset();
      wait_ready();
      r = cfg_read(entry_addr(path, group));
      r = expect_read(A_STAT + S_CONG_APPLIED, 0);
      r = expect_read(A_STAT + S_ACK_ERRORS, 0);
      r = expect_read(A_STAT + S_UNDERFLOW, 0);
      r = expect_read(A_INFLIGHT + 0, 0);
      wait_idle(20);
    end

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
  endtask

  task automatic test_sweep();
    desc_rec r;
    int group;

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
  endtask

  task automatic test_random();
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
    link_reset();
    cycles(1500);
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    cycles(1000);
    stop_traffic();
    audit();
  endtask

  task automatic test_xcheck();
    background(32, 0, 31);
    pct_read_entry = 10;
    pct_read_reg = 5;
    note_pct = 10;
    cycles(400);
    link_reset();
    cycles(100);
    core_reset();
    wait_ready();
    cycles(200);
    stop_traffic();
    audit();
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
    cycles(8);
    core_acted = 1'b1;
    link_acted = 1'b1;
    release_resets(1'b1, 1'b1);
    wait_ready();

    run_test();
    finish_run();
  end

endmodule
