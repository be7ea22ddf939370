`timescale 1ns/1ps

package arlb_ref;

  // SIZES
  localparam int PATHS    = 6;
  localparam int GROUPS   = 1024;
  localparam int MESSAGES = 1024;
  localparam int ENTRIES  = PATHS * GROUPS;
  localparam int WINDOW   = 32;
  localparam int COST_MAX = 4095;
  localparam longint INFLIGHT_MAX = 64'hFF_FFFF;

  // DESCRIPTOR KINDS AND STATUS
  localparam int KIND_ROUTE    = 0;
  localparam int KIND_WRITE    = 1;
  localparam int KIND_READ     = 2;
  localparam int KIND_RESERVED = 3;

  localparam int ST_ROUTED   = 0;
  localparam int ST_NOPATH   = 1;
  localparam int ST_WRITTEN  = 2;
  localparam int ST_READ     = 3;
  localparam int ST_BAD_KIND = 4;
  localparam int ST_BAD_ADDR = 5;

  // REGISTER MAP
  localparam int A_CTRL           = 'h00000;
  localparam int A_SWEEP_INTERVAL = 'h00001;
  localparam int A_AGING          = 'h00002;
  localparam int A_INFLIGHT_SHIFT = 'h00003;
  localparam int A_WEIGHT         = 'h00004;
  localparam int A_BIAS           = 'h00008;
  localparam int A_PATH_MASK      = 'h0000C;
  localparam int A_REVISION       = 'h0000F;
  localparam int A_INFLIGHT       = 'h00010;
  localparam int A_STAT           = 'h00020;
  localparam int A_ENTRY          = 'h10000;

  localparam logic [31:0] REVISION = 32'h0000_1400;   // base revision 0x14, metal revision 0

  localparam int S_ROUTED        = 0;
  localparam int S_NOPATH        = 1;
  localparam int S_CONG_APPLIED  = 2;
  localparam int S_CONG_DROPPED  = 3;
  localparam int S_ACK_RUNS      = 4;
  localparam int S_ACK_ERRORS    = 5;
  localparam int S_UNDERFLOW     = 6;
  localparam int S_CONFIG_ERRORS = 7;

  // FREE WINDOWS, IN CORE CYCLES
  // The interface leaves these outcomes free within "a few cycles". The bench accepts any
  // outcome inside these margins and an exact one outside them.
  localparam int AHEAD_DECISIONS = 8;     // older routes whose length a cost may not count yet
  localparam int READ_AHEAD      = 12;    // the same for an INFLIGHT read, which is taken at issue
  localparam int ACK_SETTLE      = 40;    // acceptance to an applied acknowledgment
  localparam int NOTE_SETTLE     = 100;   // acceptance to the table write of a notification
  localparam int STAT_SETTLE     = 8;     // output to a descriptor statistic
  localparam int SWEEP_SLACK     = 64;    // a sweep step may be late by this much
  localparam int INIT_CYCLES     = 400;   // release to the end of the init sweep

  localparam int W_BASE   = 0;
  localparam int W_CONFIG = 1;
  localparam int W_NOTE   = 2;

  localparam int VIS_NOT  = 0;
  localparam int VIS_MAY  = 1;
  localparam int VIS_MUST = 2;

  function automatic int entry_addr(int path, int group);
    return A_ENTRY + 1024 * path + group;
  endfunction

  function automatic logic [15:0] init_entry(int path);
    return {1'b1, 1'(path < 2), 6'd0, 8'd0};
  endfunction

  function automatic logic [31:0] reg_reset(int addr);
    if (addr == A_CTRL) return 32'd1;
    if (addr == A_SWEEP_INTERVAL) return 32'd268;
    if (addr == A_AGING) return 32'hFF20;
    if (addr == A_INFLIGHT_SHIFT) return 32'd8;
    if (addr >= A_WEIGHT && addr < A_WEIGHT + 4) return 32'd1;
    if (addr >= A_BIAS && addr < A_BIAS + 4) return 32'h1000;
    return 32'd0;
  endfunction

  function automatic logic [31:0] reg_mask(int addr);
    if (addr == A_CTRL) return 32'h1;
    if (addr == A_SWEEP_INTERVAL) return 32'hFFFF;
    if (addr == A_AGING) return 32'hFF3F;
    if (addr == A_INFLIGHT_SHIFT) return 32'h1F;
    if (addr >= A_WEIGHT && addr < A_WEIGHT + 4) return 32'hF;
    if (addr >= A_BIAS && addr < A_BIAS + 4) return 32'hFFFF;
    if (addr == A_PATH_MASK) return 32'h3F;
    return 32'h0;
  endfunction

  // 0 undefined, 1 read/write register, 2 read-only register, 3 path entry
  function automatic int addr_class(int addr);
    int offset;
    if (addr >= A_ENTRY && addr < A_ENTRY + 'h10000) begin
      offset = addr - A_ENTRY;
      return (offset / 1024 < PATHS) ? 3 : 0;
    end
    if (addr <= A_INFLIGHT_SHIFT) return 1;
    if (addr >= A_WEIGHT && addr < A_BIAS + 4) return 1;
    if (addr == A_PATH_MASK) return 1;
    if (addr == A_REVISION) return 2;
    if (addr >= A_INFLIGHT && addr < A_INFLIGHT + PATHS) return 2;
    if (addr >= A_STAT && addr < A_STAT + 8) return 2;
    return 0;
  endfunction

  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      longint unsigned value;
      value = next64() >> 11;
      return int'(value % longint'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next64();
      return value[47:16];
    endfunction
  endclass

  class desc_rec;
    int unsigned  id = 0;
    longint       serial = 0;
    logic [127:0] data = '0;
    longint       acc_edge = 0;
    longint       acc_ps = 0;
    bit           out_done = 1'b0;
    int           lane = 0;
    longint       out_edge = 0;
    longint       out_ps = 0;
    longint       shown_edge = -1;
    logic [159:0] out = '0;

    // directed expectations on top of the model
    int           exp_status = -1;
    bit           exp_read = 1'b0;
    logic [31:0]  exp_rdata = '0;
    logic [5:0]   forbid_paths = '0;
    int           exp_path = -1;
    int           exp_seq = -1;
    int           pointer_at = -1;        // the lane's pointer when the model checked it

    function int kind();
      return int'(data[1:0]);
    endfunction

    function int address();
      return int'({data[23:14], data[13:4]});
    endfunction

    function string describe();
      return $sformatf("id=%0d serial=%0d kind=%0d group/addr=0x%05h message=%0d accepted at edge %0d",
                       id, serial, kind(), (kind() == KIND_ROUTE) ? int'(data[13:4]) : address(),
                       int'(data[23:14]), acc_edge);
    endfunction
  endclass

  class write_rec;
    int      kind;
    longint  serial;
    longint  acc_edge;
    longint  a_ps;
    longint  e0;
    longint  lo_ps;
    longint  hi_ps;
    int      cost;
    int      age;
  endclass

  class entry_hist;
    write_rec q[$];
  endclass

  class add_ev;
    longint serial;
    longint out_ps;
    int     path;
    longint bytes;
  endclass

  class credit_ev;
    longint a_ps;
    longint e0;
    int     path;
    longint bytes;
  endclass

  class arlb_model;
    longint      core_ps;

    // REGISTERS
    logic [31:0] ctrl;
    logic [31:0] sweep_interval;
    logic [31:0] aging;
    logic [31:0] inflight_shift;
    logic [31:0] weight [4];
    logic [31:0] bias [4];
    logic [31:0] path_mask;

    // PATH TABLES
    bit          valid [ENTRIES];
    bit          minimal [ENTRIES];
    entry_hist   hist [int];
    longint      base_lo_ps;
    longint      base_hi_ps;
    longint      proc_edge;

    // SWEEP EPOCHS
    longint      ep_lo [$];
    longint      ep_hi [$];
    bit          ep_on [$];
    longint      ep_period [$];

    // WINDOWS
    int          next_seq [MESSAGES];
    int          oldest_seq [MESSAGES];
    logic [31:0] outstanding [MESSAGES];

    // IN-FLIGHT COUNTERS
    longint      committed [PATHS];
    add_ev       adds [$];
    add_ev       folded [$];               // recent adds already in committed
    credit_ev    credits [$];

    int          pointer [2];

    // STATISTICS EVENTS, AS TIMES IN PS
    longint      events [8][$];
    longint      dirty_runs [$];

    // VISIBILITY COVERAGE
    int          notes_seen = 0;
    int          lookups_first_edge = 0;
    int          lookups_free = 0;
    int          writes_behind_notes = 0;    // config writes accepted from c0 + 1 while the notification settles

    function new(longint core_period_ps);
      core_ps = core_period_ps;
      reset(0);
    endfunction

    function void reset(longint release_ps);
      ctrl = reg_reset(A_CTRL);
      sweep_interval = reg_reset(A_SWEEP_INTERVAL);
      aging = reg_reset(A_AGING);
      inflight_shift = reg_reset(A_INFLIGHT_SHIFT);
      for (int c = 0; c < 4; c++) begin
        weight[c] = reg_reset(A_WEIGHT + c);
        bias[c] = reg_reset(A_BIAS + c);
      end
      path_mask = reg_reset(A_PATH_MASK);

      for (int e = 0; e < ENTRIES; e++) begin
        valid[e] = 1'b1;
        minimal[e] = (e / GROUPS) < 2;
      end
      hist.delete();
      base_lo_ps = release_ps;
      base_hi_ps = release_ps + INIT_CYCLES * core_ps;
      proc_edge = 0;

      ep_lo.delete();
      ep_hi.delete();
      ep_on.delete();
      ep_period.delete();
      add_epoch(release_ps, release_ps);

      for (int m = 0; m < MESSAGES; m++) begin
        next_seq[m] = 0;
        oldest_seq[m] = 0;
        outstanding[m] = '0;
      end

      for (int p = 0; p < PATHS; p++) committed[p] = 0;
      adds.delete();
      folded.delete();
      credits.delete();
      pointer[0] = 0;
      pointer[1] = 0;
      for (int s = 0; s < 8; s++) events[s].delete();
      dirty_runs.delete();
    endfunction

    function void add_epoch(longint lo_ps, longint hi_ps);
      int interval;
      interval = int'(sweep_interval[15:0]);
      if (interval < 16) interval = 16;
      ep_lo.push_back(lo_ps);
      ep_hi.push_back(hi_ps);
      ep_on.push_back(ctrl[0]);
      ep_period.push_back(longint'(256) * interval * core_ps);
    endfunction

    // SWEEP STEPS ON ONE ROW BETWEEN TWO TIMES
    function longint steps_max(longint t1, longint t2);
      longint total;
      longint start;
      longint stop;
      total = 0;
      for (int i = 0; i < ep_lo.size(); i++) begin
        start = (t1 > ep_lo[i]) ? t1 : ep_lo[i];
        stop = t2;
        if (i + 1 < ep_lo.size() && ep_hi[i + 1] < stop) stop = ep_hi[i + 1];
        if (ep_on[i] && stop > start)
          total += (stop - start + SWEEP_SLACK * core_ps) / ep_period[i] + 1;
      end
      return total;
    endfunction

    function longint steps_min(longint t1, longint t2);
      longint total;
      longint start;
      longint stop;
      total = 0;
      for (int i = 0; i < ep_lo.size(); i++) begin
        start = (t1 > ep_hi[i]) ? t1 : ep_hi[i];
        stop = t2;
        if (i + 1 < ep_lo.size() && ep_lo[i + 1] < stop) stop = ep_lo[i + 1];
        if (ep_on[i] && stop - start > SWEEP_SLACK * core_ps)
          total += (stop - start - SWEEP_SLACK * core_ps) / ep_period[i];
      end
      return total;
    endfunction

    // ENTRY HISTORY
    function write_rec base_rec();
      write_rec w;
      w = new();
      w.kind = W_BASE;
      w.lo_ps = base_lo_ps;
      w.hi_ps = base_hi_ps;
      w.cost = 0;
      w.age = 0;
      return w;
    endfunction

    function entry_hist history(int e);
      entry_hist h;
      if (!hist.exists(e)) begin
        h = new();
        h.q.push_back(base_rec());
        hist[e] = h;
      end
      return hist[e];
    endfunction

    function bit after(write_rec d, write_rec c);
      if (c.kind == W_BASE) return d.kind != W_BASE;
      if (d.kind == W_BASE) return 1'b0;
      if (d.kind == W_NOTE && c.kind == W_NOTE) return d.a_ps > c.a_ps;
      if (d.kind == W_CONFIG && c.kind == W_CONFIG) return d.serial > c.serial;
      // A config write accepted at c0 + 1 or later comes after the notification, because every
      // lookup accepted behind the write must see both.
      if (d.kind == W_CONFIG && d.acc_edge > c.e0) return 1'b1;
      return d.lo_ps > c.hi_ps;
    endfunction

    function int visibility(write_rec w, desc_rec d);
      if (w.kind != W_NOTE) return VIS_MUST;
      if (d.acc_edge >= w.e0 + 1) return VIS_MUST;
      if (w.a_ps > d.out_ps) return VIS_NOT;
      return VIS_MAY;
    endfunction

    function bit settled(write_rec w);
      return w.kind == W_CONFIG || (w.kind == W_NOTE && w.e0 + 1 <= proc_edge);
    endfunction

    function void prune(entry_hist h);
      bit drop;
      for (int i = h.q.size() - 1; i >= 0; i--) begin
        drop = 1'b0;
        foreach (h.q[j])
          if (j != i && settled(h.q[j]) && after(h.q[j], h.q[i])) drop = 1'b1;
        if (drop) h.q.delete(i);
      end
    endfunction

    // Every {age, cost} that a lookup may see for entry e.
    function void entry_options(int e, desc_rec d, ref logic [13:0] options [$]);
      entry_hist h;
      int vis [$];
      bit last;
      longint kmin;
      longint kmax;
      int age;
      int cost;
      int stale;
      int dflt;
      logic [13:0] value;
      logic [13:0] found [$];

      h = history(e);
      options.delete();
      stale = int'(aging[5:0]);
      dflt = int'(aging[15:8]);
      foreach (h.q[i]) vis.push_back(visibility(h.q[i], d));

      foreach (h.q[i]) begin
        if (h.q[i].kind == W_NOTE && d.acc_edge == h.q[i].e0 + 1) lookups_first_edge++;
        if (vis[i] == VIS_MAY) lookups_free++;
        if (vis[i] == VIS_NOT) continue;
        last = 1'b1;
        foreach (h.q[j])
          if (j != i && vis[j] == VIS_MUST && after(h.q[j], h.q[i])) last = 1'b0;
        if (!last) continue;

        kmin = steps_min(h.q[i].hi_ps, d.acc_ps);
        kmax = steps_max(h.q[i].lo_ps, d.out_ps);
        if (kmax > 70) kmax = 70;
        if (kmin > kmax) kmin = kmax;
        for (longint k = kmin; k <= kmax; k++) begin
          age = h.q[i].age;
          cost = h.q[i].cost;
          for (longint j = 0; j < k; j++) begin
            if (age < 63) begin
              age++;
              if (age == stale) cost = dflt;
            end
          end
          value = {6'(age), 8'(cost)};
          found = options.find_first with (item == value);
          if (found.size() == 0) options.push_back(value);
        end
      end
      prune(h);
    endfunction

    // IN-FLIGHT COUNTERS
    function void fold_credit(credit_ev c);
      if (committed[c.path] < c.bytes) begin
        committed[c.path] = 0;
        events[S_UNDERFLOW].push_back(c.a_ps);
      end else begin
        committed[c.path] -= c.bytes;
      end
    endfunction

    function void fold_add();
      add_ev a;
      a = adds.pop_front();
      folded.push_back(a);
      if (folded.size() > 64) void'(folded.pop_front());
      committed[a.path] += a.bytes;
      if (committed[a.path] > INFLIGHT_MAX) committed[a.path] = INFLIGHT_MAX;
    endfunction

    function void fold(longint serial, longint acc_edge);
      forever begin
        if (adds.size() > 0 && adds[0].serial < serial - AHEAD_DECISIONS) begin
          fold_add();
        end else if (credits.size() > 0 && credits[0].e0 + ACK_SETTLE <= acc_edge) begin
          // a credit pays for packets that left before it, so their adds go first
          while (adds.size() > 0 && adds[0].out_ps < credits[0].a_ps) fold_add();
          fold_credit(credits.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    // Called only when the block is quiet, so every add is counted by then.
    function void fold_all();
      fold(64'h7FFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF);
      folded.delete();
    endfunction

    function void inflight_range(int p, desc_rec d, int ahead, output longint lo, output longint hi);
      lo = committed[p];
      hi = committed[p];
      foreach (folded[i])
        if (folded[i].path == p && folded[i].serial >= d.serial - ahead) lo -= folded[i].bytes;
      foreach (adds[i])
        if (adds[i].path == p) hi += adds[i].bytes;
      foreach (credits[i])
        if (credits[i].path == p && credits[i].a_ps < d.out_ps) lo -= credits[i].bytes;
      if (lo < 0) lo = 0;
      if (hi > INFLIGHT_MAX) hi = INFLIGHT_MAX;
      if (lo > hi) lo = hi;
    endfunction

    function longint inflight_now(int p);
      return committed[p];
    endfunction

    // STATISTICS
    function longint count_before(ref longint q [$], input longint limit);
      longint n;
      n = 0;
      foreach (q[i])
        if (q[i] < limit) n++;
      return n;
    endfunction

    function void stat_range(int s, desc_rec d, output longint lo, output longint hi);
      longint early;
      case (s)
        S_ROUTED, S_NOPATH, S_CONFIG_ERRORS: begin
          hi = events[s].size();
          lo = count_before(events[s], d.acc_ps - STAT_SETTLE * core_ps);
        end
        S_CONG_APPLIED, S_CONG_DROPPED: begin
          hi = count_before(events[s], d.out_ps);
          lo = count_before(events[s], d.acc_ps - NOTE_SETTLE * core_ps);
        end
        S_ACK_RUNS: begin
          early = d.acc_ps - ACK_SETTLE * core_ps;
          hi = count_before(events[s], d.out_ps) + count_before(dirty_runs, d.out_ps);
          lo = count_before(events[s], early);
        end
        S_ACK_ERRORS: begin
          hi = count_before(events[s], d.out_ps);
          lo = count_before(events[s], d.acc_ps - ACK_SETTLE * core_ps);
        end
        default: begin
          lo = count_before(events[s], d.acc_ps - ACK_SETTLE * core_ps);
          hi = events[s].size();
          foreach (credits[i])
            if (credits[i].a_ps < d.out_ps) hi++;
        end
      endcase
    endfunction

    // LINK EVENTS
    function void note_accept(longint a_ps, longint e0, logic [63:0] word);
      int group;
      int path;
      write_rec w;
      entry_hist h;

      group = int'(word[9:0]);
      path = int'(word[12:10]);
      if (path >= PATHS) begin
        events[S_CONG_DROPPED].push_back(a_ps);
        return;
      end
      events[S_CONG_APPLIED].push_back(a_ps);
      notes_seen++;

      w = new();
      w.kind = W_NOTE;
      w.a_ps = a_ps;
      w.e0 = e0;
      w.lo_ps = a_ps;
      w.hi_ps = a_ps + NOTE_SETTLE * core_ps;
      w.cost = int'(word[20:13]);
      w.age = 0;
      h = history(path * GROUPS + group);
      h.q.push_back(w);
      prune(h);
    endfunction

    function void ack_accept(longint a_ps, longint e0, logic [63:0] word);
      int m;
      int number;
      int offset;
      int span;
      bit error;
      credit_ev c;

      if (word[0]) begin
        m = int'(word[10:1]);
        error = 1'b0;
        span = (next_seq[m] - oldest_seq[m]) & 'hFFFF;
        for (int i = 0; i <= int'(word[31:27]); i++) begin
          number = (int'(word[26:11]) + i) & 'hFFFF;
          offset = (number - oldest_seq[m]) & 'hFFFF;
          if (offset < span && offset < WINDOW && outstanding[m][offset]) outstanding[m][offset] = 1'b0;
          else error = 1'b1;
        end
        while (oldest_seq[m] != next_seq[m] && !outstanding[m][0]) begin
          outstanding[m] = outstanding[m] >> 1;
          oldest_seq[m] = (oldest_seq[m] + 1) & 'hFFFF;
        end
        if (error) begin
          dirty_runs.push_back(a_ps);
          events[S_ACK_ERRORS].push_back(a_ps);
        end else begin
          events[S_ACK_RUNS].push_back(a_ps);
        end
      end

      if (word[32]) begin
        if (int'(word[35:33]) >= PATHS) begin
          events[S_ACK_ERRORS].push_back(a_ps);
        end else begin
          c = new();
          c.a_ps = a_ps;
          c.e0 = e0;
          c.path = int'(word[35:33]);
          c.bytes = longint'(word[59:36]);
          credits.push_back(c);
        end
      end
    endfunction

    function bit seq_in_window(int m, int seq);
      return ((seq - oldest_seq[m]) & 'hFFFF) < WINDOW;
    endfunction

    // DESCRIPTOR CHECK
    function string options_text(ref logic [13:0] options [$], input bit v, input bit mn);
      string s;
      s = "";
      foreach (options[i]) begin
        if (i == 4) begin
          s = {s, " ..."};
          break;
        end
        s = {s, $sformatf(" 0x%04h", {v, mn, options[i]})};
      end
      return s;
    endfunction

    function int total_cost(int w, int rc, longint infl, int shift, int b);
      longint term;
      longint sum;
      term = infl >> shift;
      if (term > COST_MAX) term = COST_MAX;
      sum = longint'(w) * rc + term + b;
      if (sum > COST_MAX) sum = COST_MAX;
      return int'(sum);
    endfunction

    function string check_route(desc_rec d);
      int group;
      int m;
      int cls;
      int status;
      int path;
      int seq;
      int wanted;
      int rcmin;
      int rcmax;
      int b;
      int w;
      int shift;
      int cmin [PATHS];
      int cmax [PATHS];
      bit ok [PATHS];
      bit any;
      longint ilo;
      longint ihi;
      logic [13:0] options [$];
      string err;
      add_ev a;

      err = "";
      group = int'(d.data[13:4]);
      m = int'(d.data[23:14]);
      cls = int'(d.data[3:2]);
      status = int'(d.out[130:128]);
      path = int'(d.out[134:132]);
      seq = int'(d.out[151:136]);
      w = int'(weight[cls][3:0]);
      shift = int'(inflight_shift[4:0]);
      any = 1'b0;
      d.pointer_at = pointer[d.lane];

      for (int p = 0; p < PATHS; p++) begin
        ok[p] = valid[p * GROUPS + group] && !path_mask[p];
        if (!ok[p]) continue;
        any = 1'b1;
        entry_options(p * GROUPS + group, d, options);
        rcmin = 255;
        rcmax = 0;
        foreach (options[i]) begin
          if (int'(options[i][7:0]) < rcmin) rcmin = int'(options[i][7:0]);
          if (int'(options[i][7:0]) > rcmax) rcmax = int'(options[i][7:0]);
        end
        b = minimal[p * GROUPS + group] ? int'(bias[cls][7:0]) : int'(bias[cls][15:8]);
        inflight_range(p, d, AHEAD_DECISIONS, ilo, ihi);
        cmin[p] = total_cost(w, rcmin, ilo, shift, b);
        cmax[p] = total_cost(w, rcmax, ihi, shift, b);
      end

      wanted = any ? ST_ROUTED : ST_NOPATH;
      if (d.out[127:0] !== d.data) err = {err, "descriptor bits changed; "};
      if (status != wanted)
        return {err, $sformatf("status expected %0d got %0d", wanted, status)};

      if (status == ST_NOPATH) begin
        if (path != 0 || seq != 0) err = {err, $sformatf("no-path output carries path %0d sequence %0d", path, seq)};
        events[S_NOPATH].push_back(d.out_ps);
        return err;
      end

      // Best candidate by lower bounds, for the report only.
      wanted = -1;
      for (int k = 0; k < PATHS; k++) begin
        int p;
        p = (pointer[d.lane] + k) % PATHS;
        if (ok[p] && (wanted < 0 || cmin[p] < cmin[wanted])) wanted = p;
      end

      if (path >= PATHS || !ok[path]) begin
        err = {err, $sformatf("chose path %0d which is not valid or is masked (mask 0x%02h, expected %0d)",
                              path, path_mask[5:0], wanted)};
      end else begin
        for (int q = 0; q < PATHS; q++) begin
          int prio_p;
          int prio_q;
          if (q == path || !ok[q]) continue;
          prio_p = (path - pointer[d.lane] + PATHS) % PATHS;
          prio_q = (q - pointer[d.lane] + PATHS) % PATHS;
          if (cmax[q] < cmin[path] || (cmax[q] == cmin[path] && prio_q < prio_p)) begin
            err = {err, $sformatf("chose path %0d (cost %0d..%0d) over path %0d (cost %0d..%0d), pointer %0d, expected %0d",
                                  path, cmin[path], cmax[path], q, cmin[q], cmax[q], pointer[d.lane], wanted)};
            break;
          end
        end
      end

      if (seq != next_seq[m])
        err = {err, $sformatf(" sequence expected %0d got %0d (message %0d)", next_seq[m], seq, m)};
      if (((next_seq[m] - oldest_seq[m]) & 'hFFFF) < WINDOW)
        outstanding[m][(next_seq[m] - oldest_seq[m]) & 'hFFFF] = 1'b1;
      next_seq[m] = (next_seq[m] + 1) & 'hFFFF;

      if (path < PATHS) begin
        pointer[d.lane] = (path + 1) % PATHS;
        a = new();
        a.serial = d.serial;
        a.out_ps = d.out_ps;
        a.path = path;
        a.bytes = longint'(d.data[39:24]);
        adds.push_back(a);
      end
      events[S_ROUTED].push_back(d.out_ps);
      return err;
    endfunction

    function string check_write(desc_rec d);
      int addr;
      int cls;
      int status;
      int e;
      logic [31:0] data;
      write_rec w;
      entry_hist h;

      addr = d.address();
      cls = addr_class(addr);
      status = int'(d.out[130:128]);
      data = d.data[63:32];
      if (d.out[127:0] !== d.data) return "descriptor bits changed";
      if (cls == 0 || cls == 2) begin
        events[S_CONFIG_ERRORS].push_back(d.out_ps);
        if (status != ST_BAD_ADDR) return $sformatf("write of 0x%05h: status expected 5 got %0d", addr, status);
        return (d.out[151:132] != 0) ? "path or sequence bits set" : "";
      end
      if (status != ST_WRITTEN) return $sformatf("write of 0x%05h: status expected 2 got %0d", addr, status);
      if (d.out[151:132] != 0) return "path or sequence bits set";

      if (cls == 3) begin
        e = (addr - A_ENTRY) / 1024 * GROUPS + (addr - A_ENTRY) % 1024;
        valid[e] = data[15];
        minimal[e] = data[14];
        w = new();
        w.kind = W_CONFIG;
        w.serial = d.serial;
        w.acc_edge = d.acc_edge;
        w.lo_ps = d.acc_ps;
        w.hi_ps = d.out_ps;
        w.cost = int'(data[7:0]);
        w.age = int'(data[13:8]);
        h = history(e);
        foreach (h.q[i])
          if (h.q[i].kind == W_NOTE && w.acc_edge > h.q[i].e0 && w.lo_ps <= h.q[i].hi_ps) writes_behind_notes++;
        h.q.push_back(w);
        prune(h);
        return "";
      end

      data = data & reg_mask(addr);
      if (addr == A_CTRL) ctrl = data;
      else if (addr == A_SWEEP_INTERVAL) sweep_interval = data;
      else if (addr == A_AGING) aging = data;
      else if (addr == A_INFLIGHT_SHIFT) inflight_shift = data;
      else if (addr == A_PATH_MASK) path_mask = data;
      else if (addr < A_BIAS) weight[addr - A_WEIGHT] = data;
      else bias[addr - A_BIAS] = data;
      if (addr == A_CTRL || addr == A_SWEEP_INTERVAL) add_epoch(d.acc_ps, d.out_ps);
      return "";
    endfunction

    function string check_read(desc_rec d);
      int addr;
      int cls;
      int status;
      int e;
      logic [31:0] got;
      longint lo;
      longint hi;
      logic [13:0] options [$];
      logic [13:0] found [$];

      addr = d.address();
      cls = addr_class(addr);
      status = int'(d.out[130:128]);
      got = d.out[63:32];
      if (d.out[127:64] !== d.data[127:64] || d.out[31:0] !== d.data[31:0]) return "descriptor bits changed";
      if (d.out[151:132] != 0) return "path or sequence bits set";
      if (cls == 0) begin
        events[S_CONFIG_ERRORS].push_back(d.out_ps);
        if (status != ST_BAD_ADDR) return $sformatf("read of 0x%05h: status expected 5 got %0d", addr, status);
        if (got !== 32'd0) return $sformatf("read of 0x%05h: bad-address data 0x%08h, not zero", addr, got);
        return "";
      end
      if (status != ST_READ) return $sformatf("read of 0x%05h: status expected 3 got %0d", addr, status);

      if (cls == 3) begin
        e = (addr - A_ENTRY) / 1024 * GROUPS + (addr - A_ENTRY) % 1024;
        entry_options(e, d, options);
        found = options.find_first with (item == got[13:0]);
        if (got[31:14] != {16'd0, valid[e], minimal[e]} || found.size() == 0)
          return $sformatf("read of entry path %0d group %0d: expected one of%s got 0x%08h",
                           e / GROUPS, e % GROUPS, options_text(options, valid[e], minimal[e]), got);
        return "";
      end

      if (addr >= A_INFLIGHT && addr < A_INFLIGHT + PATHS) begin
        inflight_range(addr - A_INFLIGHT, d, READ_AHEAD, lo, hi);
      end else if (addr >= A_STAT) begin
        stat_range(addr - A_STAT, d, lo, hi);
      end else begin
        if (addr == A_CTRL) lo = ctrl;
        else if (addr == A_SWEEP_INTERVAL) lo = sweep_interval;
        else if (addr == A_AGING) lo = aging;
        else if (addr == A_INFLIGHT_SHIFT) lo = inflight_shift;
        else if (addr == A_PATH_MASK) lo = path_mask;
        else if (addr == A_REVISION) lo = REVISION;
        else if (addr < A_BIAS) lo = weight[addr - A_WEIGHT];
        else lo = bias[addr - A_BIAS];
        hi = lo;
      end
      if (longint'(got) < lo || longint'(got) > hi) begin
        if (lo == hi) return $sformatf("read of 0x%05h: expected 0x%08h got 0x%08h", addr, lo, got);
        return $sformatf("read of 0x%05h: expected %0d..%0d got %0d", addr, lo, hi, got);
      end
      return "";
    endfunction

    function string process(desc_rec d);
      string err;
      if (d.out[131] || d.out[135] || d.out[159:152] != 0) return "bits 131, 135 or 159:152 set";
      proc_edge = d.acc_edge;
      fold(d.serial, d.acc_edge);
      case (d.kind())
        KIND_ROUTE: err = check_route(d);
        KIND_WRITE: err = check_write(d);
        KIND_READ: err = check_read(d);
        default: begin
          events[S_CONFIG_ERRORS].push_back(d.out_ps);
          err = "";
          if (d.out[127:0] !== d.data) err = "descriptor bits changed";
          else if (d.out[130:128] != ST_BAD_KIND) err = $sformatf("reserved kind: status expected 4 got %0d", d.out[130:128]);
          else if (d.out[151:132] != 0) err = "path or sequence bits set";
        end
      endcase
      return err;
    endfunction

  endclass

endpackage
