--- a/tb/arlb_ref.sv
+++ b/tb/arlb_ref.sv
@@ -31,6 +31,7 @@
   localparam int A_INFLIGHT_SHIFT = 'h00003;
   localparam int A_WEIGHT         = 'h00004;
   localparam int A_BIAS           = 'h00008;
+  localparam int A_PATH_MASK      = 'h0000C;
   localparam int A_INFLIGHT       = 'h00010;
   localparam int A_STAT           = 'h00020;
   localparam int A_ENTRY          = 'h10000;
@@ -88,6 +89,7 @@
     if (addr == A_INFLIGHT_SHIFT) return 32'h1F;
     if (addr >= A_WEIGHT && addr < A_WEIGHT + 4) return 32'hF;
     if (addr >= A_BIAS && addr < A_BIAS + 4) return 32'hFFFF;
+    if (addr == A_PATH_MASK) return 32'h3F;
     return 32'h0;
   endfunction
 
@@ -100,6 +102,7 @@
     end
     if (addr <= A_INFLIGHT_SHIFT) return 1;
     if (addr >= A_WEIGHT && addr < A_BIAS + 4) return 1;
+    if (addr == A_PATH_MASK) return 1;
     if (addr >= A_INFLIGHT && addr < A_INFLIGHT + PATHS) return 2;
     if (addr >= A_STAT && addr < A_STAT + 8) return 2;
     return 0;
@@ -160,6 +163,8 @@
     logic [31:0]  exp_rdata = '0;
     logic [5:0]   forbid_paths = '0;
     int           exp_path = -1;
+    int           exp_seq = -1;
+    int           pointer_at = -1;        // the lane's pointer when the model checked it
 
     function int kind();
       return int'(data[1:0]);
@@ -215,6 +220,7 @@
     logic [31:0] inflight_shift;
     logic [31:0] weight [4];
     logic [31:0] bias [4];
+    logic [31:0] path_mask;
 
     // PATH TABLES
     bit          valid [ENTRIES];
@@ -266,6 +272,7 @@
         weight[c] = reg_reset(A_WEIGHT + c);
         bias[c] = reg_reset(A_BIAS + c);
       end
+      path_mask = reg_reset(A_PATH_MASK);
 
       for (int e = 0; e < ENTRIES; e++) begin
         valid[e] = 1'b1;
@@ -669,9 +676,10 @@
       w = int'(weight[cls][3:0]);
       shift = int'(inflight_shift[4:0]);
       any = 1'b0;
+      d.pointer_at = pointer[d.lane];
 
       for (int p = 0; p < PATHS; p++) begin
-        ok[p] = valid[p * GROUPS + group];
+        ok[p] = valid[p * GROUPS + group] && !path_mask[p];
         if (!ok[p]) continue;
         any = 1'b1;
         entry_options(p * GROUPS + group, d, options);
@@ -707,7 +715,8 @@
       end
 
       if (path >= PATHS || !ok[path]) begin
-        err = {err, $sformatf("chose path %0d which is not valid (expected %0d)", path, wanted)};
+        err = {err, $sformatf("chose path %0d which is not valid or is masked (mask 0x%02h, expected %0d)",
+                              path, path_mask[5:0], wanted)};
       end else begin
         for (int q = 0; q < PATHS; q++) begin
           int prio_p;
@@ -786,6 +795,7 @@
       else if (addr == A_SWEEP_INTERVAL) sweep_interval = data;
       else if (addr == A_AGING) aging = data;
       else if (addr == A_INFLIGHT_SHIFT) inflight_shift = data;
+      else if (addr == A_PATH_MASK) path_mask = data;
       else if (addr < A_BIAS) weight[addr - A_WEIGHT] = data;
       else bias[addr - A_BIAS] = data;
       if (addr == A_CTRL || addr == A_SWEEP_INTERVAL) add_epoch(d.acc_ps, d.out_ps);
@@ -836,6 +846,7 @@
         else if (addr == A_SWEEP_INTERVAL) lo = sweep_interval;
         else if (addr == A_AGING) lo = aging;
         else if (addr == A_INFLIGHT_SHIFT) lo = inflight_shift;
+        else if (addr == A_PATH_MASK) lo = path_mask;
         else if (addr < A_BIAS) lo = weight[addr - A_WEIGHT];
         else lo = bias[addr - A_BIAS];
         hi = lo;
--- a/tb/arlb_tb.sv
+++ b/tb/arlb_tb.sv
@@ -99,7 +99,9 @@
   int          pct_read_reg = 0;
   int          pct_write_entry = 0;
   int          pct_read_entry = 0;
+  int          pct_mask = 0;
   int          read_entry_path = -1;
+  int          mask_msg_next = 0;
 
   // LINK STREAMS
   logic [63:0] cong_q [$];
@@ -448,10 +450,27 @@
       addr = entry_addr((read_entry_path >= 0) ? read_entry_path : gen.below(PATHS), gen.range(gen_group_lo, gen_group_hi));
       return make_config(KIND_READ, addr, gen.word());
     end
+    pick -= pct_read_entry;
+    if (pick < pct_mask) return mask_item();
     cls = (gen_class >= 0) ? gen_class : gen.below(4);
     return make_route(gen.range(gen_group_lo, gen_group_hi), gen_message(), cls, gen.range(gen_len_lo, gen_len_hi));
   endfunction
 
+  // A read of PATH_MASK, or a write of one path, all but one, none, all, or a random word.
+  function automatic desc_rec mask_item();
+    logic [31:0] value;
+    if (gen.chance(40)) return make_config(KIND_READ, A_PATH_MASK, gen.word());
+    value = gen.word();
+    case (gen.below(5))
+      0: value[5:0] = 6'(1 << gen.below(PATHS));
+      1: value[5:0] = ~6'(1 << gen.below(PATHS));
+      2: value[5:0] = 6'd0;
+      3: value[5:0] = 6'h3F;
+      default: ;
+    endcase
+    return make_config(KIND_WRITE, A_PATH_MASK, value);
+  endfunction
+
   // LINK WORDS
   function automatic logic [63:0] note_word(int group, int path, int cost);
     logic [63:0] w;
@@ -581,6 +600,9 @@
       mismatch($sformatf("%s: directed read expected 0x%08h got 0x%08h", r.describe(), r.exp_rdata, r.out[63:32]));
     if (r.exp_path >= 0 && (status != ST_ROUTED || int'(r.out[134:132]) != r.exp_path))
       mismatch($sformatf("%s: directed path expected %0d got status %0d path %0d", r.describe(), r.exp_path, status, r.out[134:132]));
+    if (r.exp_seq >= 0 && (status != ST_ROUTED || int'(r.out[151:136]) != r.exp_seq))
+      mismatch($sformatf("%s: directed sequence expected %0d got status %0d sequence %0d", r.describe(), r.exp_seq,
+                         status, r.out[151:136]));
     if (status == ST_ROUTED && r.out[134:132] < PATHS && r.forbid_paths[r.out[134:132]])
       mismatch($sformatf("%s: path %0d must not be chosen here", r.describe(), r.out[134:132]));
   endfunction
@@ -1172,23 +1194,35 @@
   endtask
 
   task automatic test_workload();
+    desc_rec r;
     real random_rate;
     real single_rate;
     real stride_rate;
+    real masked_rate;
     real lowest;
+    int masked;
     ack_auto = 1'b1;
     note_every = 32;
     background(GROUPS, 0, MESSAGES - 1);
     measure(0, 0, random_rate);
     measure(1, 40, single_rate);
     measure(2, 3, stride_rate);
+
+    // random messages with one path masked; the write lands in the warm-up
+    masked = gen.below(PATHS);
+    r = cfg_write(A_PATH_MASK, 1 << masked);
+    r.exp_status = ST_WRITTEN;
+    measure(0, 0, masked_rate);
+    r = cfg_write(A_PATH_MASK, 0);
+    r.exp_status = ST_WRITTEN;
     stop_traffic();
     audit();
     lowest = random_rate;
     if (single_rate < lowest) lowest = single_rate;
     if (stride_rate < lowest) lowest = stride_rate;
-    $display("workload: random %0.3f, single message %0.3f, stride of eight %0.3f decisions per cycle",
-             random_rate, single_rate, stride_rate);
+    if (masked_rate < lowest) lowest = masked_rate;
+    $display("workload: random %0.3f, single message %0.3f, stride of eight %0.3f, path %0d masked %0.3f decisions per cycle",
+             random_rate, single_rate, stride_rate, masked, masked_rate);
     $display("FIGURE decisions_per_cycle %0.2f", lowest);
   endtask
 
@@ -1321,7 +1355,7 @@
       r.exp_status = ST_READ;
       config_errors++;
     end
-    bad = '{'h0000C, 'h0000F, 'h00016, 'h0001F, 'h00028, 'h0003F, 'h00040, 'h0FFFF,
+    bad = '{'h0000D, 'h0000E, 'h0000F, 'h00016, 'h0001F, 'h00028, 'h0003F, 'h00040, 'h0FFFF,
             'h11800, 'h11BFF, 'h11C00, 'h11FFF, 'h12000, 'h1FFFF, 'h20000, 'hFFFFF};
     for (int k = 0; k < 6; k++) bad.push_back('h00100 + gen.below('hFF00));
     for (int k = 0; k < 6; k++) bad.push_back('h20000 + gen.below('hE0000));
@@ -1389,6 +1423,15 @@
     wait_idle(20);
     audit();
     cost_ties();
+
+    // path mask
+    mask_register();
+    mask_choice();
+    mask_ties();
+    mask_ordering();
+    mask_pending();
+    mask_nopath();
+    audit();
   endtask
 
   // Candidates a few units apart, with random weights and biases, so that every bit of the cost
@@ -1528,6 +1571,440 @@
     audit();
   endtask
 
+  // PATH MASK HELPERS
+  function automatic int mask_msg();
+    int m;
+    m = 768 + mask_msg_next % 256;
+    mask_msg_next++;
+    return m;
+  endfunction
+
+  function automatic void ack_mask_msgs();
+    for (int m = 768; m < 1024; m++) ack_all(m);
+  endfunction
+
+  // Six distinct costs from base upwards in a random order, some of them one unit apart.
+  function automatic void distinct_costs(int base, output int cost [PATHS]);
+    int order [PATHS];
+    int j;
+    int t;
+    int c;
+    for (int p = 0; p < PATHS; p++) order[p] = p;
+    for (int i = PATHS - 1; i > 0; i--) begin
+      j = gen.below(i + 1);
+      t = order[i];
+      order[i] = order[j];
+      order[j] = t;
+    end
+    c = base;
+    for (int i = 0; i < PATHS; i++) begin
+      cost[order[i]] = c;
+      c += gen.range(1, 3);
+    end
+  endfunction
+
+  function automatic int lowest_path(int cost [PATHS], logic [5:0] usable);
+    int best;
+    best = -1;
+    for (int p = 0; p < PATHS; p++)
+      if (usable[p] && (best < 0 || cost[p] < cost[best])) best = p;
+    return best;
+  endfunction
+
+  // With distinct costs a route has one right answer, or status 1 when nothing is usable.
+  function automatic void expect_choice(desc_rec r, int cost [PATHS], logic [5:0] usable);
+    int best;
+    best = lowest_path(cost, usable);
+    if (best < 0) r.exp_status = ST_NOPATH;
+    else r.exp_path = best;
+    r.forbid_paths = ~usable;
+  endfunction
+
+  // PATH_MASK reset value and stored bits, and its neighbours BIAS[0] to BIAS[3] and 0x0000D to 0x0000F
+  task automatic mask_register();
+    desc_rec r;
+    logic [31:0] value;
+    logic [31:0] bias_value [4];
+
+    r = expect_read(A_PATH_MASK, 0);
+    wait_idle(20);
+
+    // bits [5:0] kept, bits [31:6] read 0
+    for (int k = 0; k < 10; k++) begin
+      case (k)
+        0: value = 32'hFFFF_FFFF;
+        1: value = 32'hFFFF_FFC0;
+        2: value = 32'h0000_003F;
+        default: value = gen.word();
+      endcase
+      r = cfg_write(A_PATH_MASK, value);
+      r.exp_status = ST_WRITTEN;
+      r = expect_read(A_PATH_MASK, value & 32'h3F);
+      r = route(gen.below(GROUPS), mask_msg());
+    end
+    r = cfg_write(A_PATH_MASK, 0);
+    wait_idle(20);
+
+    // mask writes and BIAS writes leave each other alone
+    for (int c = 0; c < 4; c++) begin
+      value = gen.word();
+      bias_value[c] = value & 32'hFFFF;
+      r = cfg_write(A_BIAS + c, value);
+    end
+    r = cfg_write(A_PATH_MASK, 32'hFFFF_FFFF);
+    r.exp_status = ST_WRITTEN;
+    for (int c = 0; c < 4; c++) r = expect_read(A_BIAS + c, bias_value[c]);
+    r = expect_read(A_PATH_MASK, 32'h3F);
+    for (int c = 0; c < 4; c++) begin
+      value = gen.word();
+      bias_value[c] = value & 32'hFFFF;
+      r = cfg_write(A_BIAS + c, value);
+      r = expect_read(A_BIAS + c, bias_value[c]);
+      r = expect_read(A_PATH_MASK, 32'h3F);
+    end
+
+    // A zero and a random word into each undefined neighbour, so that an alias of either BIAS or
+    // the mask shows in the reads after them.
+    for (int a = 'h0000D; a <= 'h0000F; a++) begin
+      r = cfg_write(a, 32'd0);
+      r.exp_status = ST_BAD_ADDR;
+      r = cfg_write(a, gen.word());
+      r.exp_status = ST_BAD_ADDR;
+      r = cfg_read(a);
+      r.exp_status = ST_BAD_ADDR;
+    end
+    for (int c = 0; c < 4; c++) r = expect_read(A_BIAS + c, bias_value[c]);
+    r = expect_read(A_PATH_MASK, 32'h3F);
+    wait_idle(20);
+
+    // A class 0 choice that turns on BIAS[0]. Path 1 wins with BIAS[0] = 0x3002, and path 3 would
+    // win if the mask word 0x0234 also landed in BIAS[0].
+    set_reg(A_INFLIGHT_SHIFT, 31);
+    r = cfg_write(A_WEIGHT + 0, 1);
+    r = cfg_write(A_BIAS + 0, 32'h0000_3002);
+    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 725), entry_word(p == 1 || p == 3, p == 1, 0, 10));
+    r = cfg_write(A_PATH_MASK, 32'h0000_0234);
+    for (int n = 0; n < 2; n++) begin
+      r = route(725, mask_msg());
+      r.exp_path = 1;
+    end
+    r = expect_read(A_BIAS + 0, 32'h3002);
+    r = expect_read(A_PATH_MASK, 32'h34);
+    r = cfg_write(A_PATH_MASK, 0);
+    r = cfg_write(A_BIAS + 0, 0);
+    wait_idle(20);
+    ack_mask_msgs();
+  endtask
+
+  // Each path in turn is the winner. The mask then takes away the winner, then the next best, until
+  // no path is left.
+  task automatic mask_choice();
+    desc_rec r;
+    int group;
+    int base;
+    int best;
+    int cost [PATHS];
+    logic [5:0] usable;
+    logic [31:0] value;
+
+    set_reg(A_INFLIGHT_SHIFT, 31);
+    r = cfg_write(A_WEIGHT + 0, 1);
+    r = cfg_write(A_BIAS + 0, 0);
+    for (int k = 0; k < PATHS; k++) begin
+      group = 720 + k;
+      base = gen.range(1, 200);
+      distinct_costs(base, cost);
+      cost[k] = base - 1;
+      for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, group), entry_word(1, gen.below(2), 0, cost[p]));
+      usable = 6'h3F;
+      for (int j = 0; j <= PATHS; j++) begin
+        value = gen.word();
+        value[5:0] = ~usable;
+        r = cfg_write(A_PATH_MASK, value);
+        r.exp_status = ST_WRITTEN;
+        for (int n = 0; n < 2; n++) begin
+          r = route(group, mask_msg());
+          expect_choice(r, cost, usable);
+        end
+        best = lowest_path(cost, usable);
+        if (best >= 0) usable[best] = 1'b0;
+      end
+    end
+    r = cfg_write(A_PATH_MASK, 0);
+    wait_idle(20);
+    ack_mask_msgs();
+  endtask
+
+  // Ties that include a masked path, with both pointers at every value. The pointers are set with
+  // the mask clear through the single-path groups 700 to 705, and the mask is written just before
+  // the tied pair.
+  task automatic mask_ties();
+    desc_rec r;
+    desc_rec tied_routes [$];
+    int masked_path [$];
+    int group;
+    int a;
+    int b;
+    int cost;
+    int on_masked;
+    logic [5:0] tied;
+
+    set_reg(A_INFLIGHT_SHIFT, 31);
+    for (int x = 0; x < PATHS; x++) begin
+      group = 730 + x;
+      a = (x + gen.range(1, PATHS - 1)) % PATHS;
+      b = (x + gen.range(1, PATHS - 1)) % PATHS;
+      tied = 6'((1 << x) | (1 << a) | (1 << b));
+      cost = gen.range(20, 200);
+      for (int p = 0; p < PATHS; p++)
+        r = cfg_write(entry_addr(p, group), entry_word(1, gen.below(2), 0, tied[p] ? cost : cost + gen.range(1, 2)));
+      for (int q = 0; q < PATHS; q++) begin
+        r = cfg_write(A_PATH_MASK, 0);
+        r = route(700 + (q + PATHS - 1) % PATHS, mask_msg());
+        r = route(700 + (q + PATHS - 1) % PATHS, mask_msg());
+        r = cfg_write(A_PATH_MASK, 1 << x);
+        for (int n = 0; n < 2; n++) begin
+          r = route(group, mask_msg());
+          r.forbid_paths = 6'(1 << x);
+          tied_routes.push_back(r);
+          masked_path.push_back(x);
+        end
+      end
+      wait_idle(10);
+      ack_mask_msgs();
+    end
+    r = cfg_write(A_PATH_MASK, 0);
+    wait_idle(20);
+
+    on_masked = 0;
+    foreach (tied_routes[i])
+      if (tied_routes[i].pointer_at == masked_path[i]) on_masked++;
+    $display("regmap: %0d tied routes, %0d with the lane pointer on the masked path", tied_routes.size(), on_masked);
+    if (on_masked < PATHS) mismatch("ties with the pointer on the masked path not covered");
+  endtask
+
+  // PATH_MASK writes among back-to-back routes, with random slot use and back-pressure. Every cost
+  // of the two groups differs, so each route has one right answer under the mask that is in force
+  // at its place in the stream.
+  task automatic mask_ordering();
+    desc_rec r;
+    desc_rec writes [$];
+    desc_rec routes [$];
+    int cost0 [PATHS];
+    int cost1 [PATHS];
+    logic [5:0] valid [2];
+    logic [5:0] mask;
+    logic [31:0] value;
+    int g;
+    int count;
+    int ahead;
+    int behind;
+    int near;
+
+    set_reg(A_INFLIGHT_SHIFT, 31);
+    distinct_costs(gen.range(1, 200), cost0);
+    distinct_costs(gen.range(1, 200), cost1);
+    valid[0] = 6'h3F;
+    valid[1] = 6'h3F & ~6'(1 << gen.below(PATHS));
+    for (int p = 0; p < PATHS; p++) begin
+      r = cfg_write(entry_addr(p, 750), entry_word(valid[0][p], gen.below(2), 0, cost0[p]));
+      r = cfg_write(entry_addr(p, 751), entry_word(valid[1][p], gen.below(2), 0, cost1[p]));
+    end
+    mask = 6'd0;
+    r = cfg_write(A_PATH_MASK, 0);
+    wait_idle(20);
+
+    slot_mode = 2;
+    ready_pct[0] = 70;
+    ready_pct[1] = 70;
+    for (int k = 0; k < 80; k++) begin
+      count = gen.range(0, 4);
+      for (int n = 0; n < count; n++) begin
+        g = gen.below(2);
+        r = route(750 + g, mask_msg());
+        if (g == 0) expect_choice(r, cost0, valid[0] & ~mask);
+        else expect_choice(r, cost1, valid[1] & ~mask);
+        routes.push_back(r);
+      end
+      if (gen.chance(60)) begin
+        // half of the writes take away exactly the current winner of one group
+        value = gen.word();
+        if (gen.chance(50)) begin
+          g = gen.below(2);
+          count = (g == 0) ? lowest_path(cost0, valid[0] & ~mask) : lowest_path(cost1, valid[1] & ~mask);
+          value[5:0] = (count < 0) ? 6'd0 : 6'(1 << count);
+        end
+        r = cfg_write(A_PATH_MASK, value);
+        r.exp_status = ST_WRITTEN;
+        writes.push_back(r);
+        mask = value[5:0];
+      end
+      if (gen.chance(15)) r = expect_read(A_PATH_MASK, {26'd0, mask});
+      while (stim_q.size() > 3) @(posedge clk_core);
+    end
+    wait_idle(20);
+    slot_mode = 0;
+    ready_pct[0] = 100;
+    ready_pct[1] = 100;
+    r = cfg_write(A_PATH_MASK, 0);
+    wait_idle(20);
+
+    ahead = 0;
+    behind = 0;
+    near = 0;
+    foreach (writes[i])
+      foreach (routes[j]) begin
+        if (routes[j].acc_edge == writes[i].acc_edge && routes[j].serial < writes[i].serial) ahead++;
+        if (routes[j].acc_edge == writes[i].acc_edge && routes[j].serial > writes[i].serial) behind++;
+        if (routes[j].acc_edge != writes[i].acc_edge && routes[j].acc_edge >= writes[i].acc_edge - 3 &&
+            routes[j].acc_edge <= writes[i].acc_edge + 3) near++;
+      end
+    $display("regmap: %0d mask writes among %0d routes, %0d routes ahead and %0d behind a write in its transfer, %0d within three edges",
+             writes.size(), routes.size(), ahead, behind, near);
+    if (ahead == 0 || behind == 0) mismatch("mask writes and routes in one transfer not covered");
+    ack_mask_msgs();
+  endtask
+
+  // A masked path whose entry a pending config write makes valid and cheapest, or whose cost a
+  // pending notification lowers, is never chosen, and reads of the entry return its stored valid
+  // bit. A notification keeps the valid bit, so it can only lower the cost of a valid entry.
+  task automatic mask_pending();
+    desc_rec r;
+    logic [31:0] word;
+    int group;
+    int x;
+
+    group = 760;
+    x = gen.below(PATHS);
+    for (int p = 0; p < PATHS; p++)
+      r = cfg_write(entry_addr(p, group), entry_word(p != x, gen.below(2), 0, (p == x) ? 250 : 100 + 10 * p));
+    r = cfg_write(A_PATH_MASK, 1 << x);
+    wait_idle(20);
+
+    // config writes of the entry, with routes and a read right behind each
+    for (int k = 0; k < 8; k++) begin
+      word = entry_word(1, gen.below(2), 0, k);
+      r = cfg_write(entry_addr(x, group), word);
+      for (int n = 0; n < 3; n++) begin
+        r = route(group, mask_msg());
+        r.forbid_paths = 6'(1 << x);
+      end
+      r = expect_read(entry_addr(x, group), word);
+      if (k % 2 == 1) begin
+        r = cfg_write(A_PATH_MASK, 0);
+        r = route(group, mask_msg());
+        r.exp_path = x;
+        r = cfg_write(A_PATH_MASK, 1 << x);
+      end
+      r = cfg_write(entry_addr(x, group), entry_word(0, 0, 0, 0));
+      r = route(group, mask_msg());
+      r.forbid_paths = 6'(1 << x);
+      while (stim_q.size() > 3) @(posedge clk_core);
+    end
+    wait_idle(20);
+    ack_mask_msgs();
+
+    // notifications of a low cost to the masked entry, with routes in every cycle
+    r = cfg_write(entry_addr(x, group), entry_word(1, 0, 0, 250));
+    wait_idle(20);
+    for (int k = 0; k < 60; k++) begin
+      if (k % 6 == 0) note(group, x, gen.below(4));
+      if (k % 10 == 5) begin
+        r = cfg_read(entry_addr(x, group));
+        r.exp_status = ST_READ;
+      end
+      for (int n = 0; n < 2; n++) begin
+        r = route(group, mask_msg());
+        r.forbid_paths = 6'(1 << x);
+      end
+      @(posedge clk_core);
+    end
+    wait_idle(20);
+
+    // the tables kept the notified cost, so the path wins once unmasked
+    r = cfg_write(A_PATH_MASK, 0);
+    r = route(group, mask_msg());
+    r.exp_path = x;
+    wait_idle(20);
+    ack_mask_msgs();
+  endtask
+
+  // With every valid path masked a route leaves with status 1, takes no sequence number and counts
+  // in STAT_NOPATH, also when the window of its message is full.
+  task automatic mask_nopath();
+    desc_rec r;
+    desc_rec first;
+    desc_rec last;
+    desc_rec held [$];
+    int m;
+    int start;
+    bit stuck;
+
+    m = 1000;
+    for (int p = 0; p < PATHS; p++) begin
+      r = cfg_write(entry_addr(p, 770), entry_word(p == 1 || p == 3, 1, 0, 10 * p));
+      r = cfg_write(entry_addr(p, 771), entry_word(1, p < 2, 0, 10 * p));
+    end
+    r = cfg_write(A_PATH_MASK, 32'h0000_001A);
+    wait_idle(20);
+    start = model.next_seq[m];
+    for (int k = 0; k < 40; k++) begin
+      r = route(770, m, 0, 512);
+      r.exp_status = ST_NOPATH;
+      if (k == 0) first = r;
+      last = r;
+    end
+    r = cfg_write(A_PATH_MASK, 32'hFFFF_FFFF);
+    for (int k = 0; k < 8; k++) begin
+      r = route(771, m, gen.below(4), 512);
+      r.exp_status = ST_NOPATH;
+    end
+    wait_idle(20);
+    if (last.out_edge - first.acc_edge > 40)
+      mismatch($sformatf("40 masked no-path descriptors took %0d cycles", last.out_edge - first.acc_edge));
+    r = expect_read(A_STAT + S_NOPATH, model.events[S_NOPATH].size());
+    for (int p = 0; p < PATHS; p++) r = expect_read(A_INFLIGHT + p, model.inflight_now(p));
+
+    // the window is untouched, so the next routed descriptor takes the number it would have taken
+    r = cfg_write(A_PATH_MASK, 32'h0000_0002);
+    r = route(770, m);
+    r.exp_path = 3;
+    r.exp_seq = start;
+    wait_idle(20);
+
+    // a full window does not hold a descriptor that has no candidate
+    m = 1001;
+    r = cfg_write(A_PATH_MASK, 0);
+    wait_idle(20);
+    ack_all(m);
+    wait_idle(20);
+    for (int k = 0; k < WINDOW; k++) r = route(771, m);
+    wait_idle(20);
+    start = model.next_seq[m];
+    r = cfg_write(A_PATH_MASK, 32'h3F);
+    for (int k = 0; k < 10; k++) begin
+      r = route(771, m);
+      r.exp_status = ST_NOPATH;
+      held.push_back(r);
+    end
+    cycles(60);
+    stuck = 1'b0;
+    foreach (held[i]) stuck |= !held[i].out_done;
+    if (stuck) begin
+      mismatch("masked no-path descriptors waited behind a full window");
+      ack_all(m);
+    end
+    wait_idle(20);
+    r = cfg_write(A_PATH_MASK, 0);
+    ack_all(m);
+    wait_idle(20);
+    r = route(771, m);
+    r.exp_seq = start;
+    wait_idle(20);
+    ack_all(1000);
+    ack_all(m);
+  endtask
+
   task automatic notify_rounds(int rounds, int group, int path, ref bit toggle);
     int burst;
     for (int i = 0; i < rounds; i++) begin
@@ -2830,6 +3307,39 @@
     r = expect_read(A_STAT + S_UNDERFLOW, 2);
     wait_idle(20);
     audit();
+    mask_core_reset();
+  endtask
+
+  // PATH_MASK set through traffic and a core reset, after which it reads 0 and the paths that were
+  // masked are chosen again.
+  task automatic mask_core_reset();
+    desc_rec r;
+    logic [5:0] masked;
+
+    masked = 6'b100111;
+    set_reg(A_PATH_MASK, {26'd0, masked});
+    r = expect_read(A_PATH_MASK, {26'd0, masked});
+    background(64, 0, 127);
+    pct_read_entry = 10;
+    note_pct = 4;
+    cycles(300);
+    auto_desc = 1'b0;
+    stim_q.delete();
+    core_reset();
+    note_pct = 0;
+    wait_ready();
+
+    r = expect_read(A_PATH_MASK, 0);
+    r = route(520, 300);
+    r = cfg_write(A_INFLIGHT_SHIFT, 31);
+    for (int p = 0; p < PATHS; p++) begin
+      if (!masked[p]) continue;
+      for (int q = 0; q < PATHS; q++) r = cfg_write(entry_addr(q, 510 + p), entry_word(q == p, 0, 0, 0));
+      r = route(510 + p, 301 + p);
+      r.exp_path = p;
+    end
+    wait_idle(20);
+    audit();
   endtask
 
   task automatic test_backpressure();
@@ -3035,6 +3545,63 @@
     ack_auto = 1'b1;
   endtask
 
+  // The in-flight counter of a masked path goes on adding and crediting, and its value decides the
+  // choice again once the path is unmasked.
+  task automatic mask_inflight();
+    desc_rec r;
+    ack_auto = 1'b0;
+    set_reg(A_INFLIGHT_SHIFT, 31);
+    r = cfg_write(A_WEIGHT + 0, 1);
+    r = cfg_write(A_BIAS + 0, 0);
+    for (int p = 0; p < PATHS; p++) r = cfg_write(entry_addr(p, 604), entry_word(p >= 4, 0, 0, (p == 4) ? 0 : 10));
+    for (int m = 1000; m < 1008; m++) ack_all(m);
+    for (int p = 0; p < PATHS; p++)
+      if (model.inflight_now(p) > 0) ack_q.push_back(ack_word(0, 0, 0, 1, 1, p, model.inflight_now(p)));
+    wait_idle(60);
+
+    // decisions on path 4 on both sides of the mask write
+    for (int k = 0; k < 8; k++) begin
+      r = route(604, 1000 + k, 0, 1000);
+      r.exp_path = 4;
+    end
+    r = cfg_write(A_PATH_MASK, 32'h10);
+    for (int k = 0; k < 8; k++) begin
+      r = route(604, 1000 + k, 0, 700);
+      r.exp_path = 5;
+    end
+    wait_idle(20);
+    r = expect_read(A_INFLIGHT + 4, 8000);
+    r = expect_read(A_INFLIGHT + 5, 5600);
+
+    // credits for the masked path
+    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 4, 3000));
+    wait_idle(60);
+    r = expect_read(A_INFLIGHT + 4, 5000);
+    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 4, 2500));
+    wait_idle(60);
+    r = expect_read(A_INFLIGHT + 4, 2500);
+    wait_idle(20);
+
+    // Unmasked with a shift of 1, path 4 costs 1,250 against 2,800 for path 5. Without the two
+    // credits it would cost 4,000 and lose.
+    set_reg(A_INFLIGHT_SHIFT, 1);
+    r = cfg_write(entry_addr(5, 604), entry_word(1, 0, 0, 0));
+    r = cfg_write(A_PATH_MASK, 0);
+    r = route(604, 1000, 0, 64);
+    r.exp_path = 4;
+    wait_idle(20);
+
+    // an oversized credit while masked empties the counter and counts an underflow
+    r = cfg_write(A_PATH_MASK, 32'h10);
+    ack_q.push_back(ack_word(0, 0, 0, 1, 1, 4, 10000));
+    wait_idle(60);
+    r = expect_read(A_INFLIGHT + 4, 0);
+    r = expect_read(A_STAT + S_UNDERFLOW, model.events[S_UNDERFLOW].size());
+    r = cfg_write(A_PATH_MASK, 0);
+    for (int m = 1000; m < 1008; m++) ack_all(m);
+    audit();
+  endtask
+
   task automatic test_inflight();
     desc_rec r;
     set_reg(A_INFLIGHT_SHIFT, 4);
@@ -3078,9 +3645,11 @@
     ack_q.push_back(ack_word(0, 0, 0, 1, 1, 5, 64'hFF_FFFF));
     for (int m = 960; m < 976; m++) ack_all(m);
     audit();
+    mask_inflight();
   endtask
 
   task automatic test_random();
+    desc_rec r;
     set_reg(A_SWEEP_INTERVAL, 16);
     set_reg(A_AGING, 32'h3C05);
     background(128, 0, 63);
@@ -3105,7 +3674,18 @@
     ready_pct[0] = 100;
     ready_pct[1] = 100;
     cycles(1000);
+
+    // PATH_MASK writes and reads among the traffic
+    pct_mask = 3;
+    ready_pct[0] = 70;
+    ready_pct[1] = 70;
+    cycles(1500);
+    pct_mask = 0;
+    ready_pct[0] = 100;
+    ready_pct[1] = 100;
     stop_traffic();
+    r = cfg_write(A_PATH_MASK, 0);
+    r.exp_status = ST_WRITTEN;
     audit();
   endtask
 
