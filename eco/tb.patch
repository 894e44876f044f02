diff --git a/design.json b/design.json
index 82a1169..437035a 100644
--- a/design.json
+++ b/design.json
@@ -33,7 +33,7 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=rates", "+test=update", "+test=staging", "+test=apb_reset_fill", "+test=core_reset_command", "+test=first_access", "+test=ready_reset", "+test=reset_alone", "+test=apb_map,core_reset_twice"]
+    "plusargs": ["+test=workload", "+test=rates", "+test=update", "+test=staging", "+test=apb_reset_fill", "+test=core_reset_command", "+test=first_access", "+test=ready_reset", "+test=reset_alone", "+test=apb_map,read_strobes,core_reset_twice", "+test=default_route", "+test=default_order,default_reset"]
   },
   "spec": "doc/plan.rst",
   "model": "model/urpf_model.py",
diff --git a/tb/cetus_urpf_tb.sv b/tb/cetus_urpf_tb.sv
index 7c5bf70..69a2e1a 100644
--- a/tb/cetus_urpf_tb.sv
+++ b/tb/cetus_urpf_tb.sv
@@ -176,6 +176,10 @@ module cetus_urpf_tb;
   logic [63:0]  shadow_result [256];
   logic [63:0]  shadow_bitmap [128];
 
+  // Default-route register of each lane, unknown from power-up until the first write
+  logic [11:0]  shadow_default [2];
+  bit           default_known [2];
+
   // One command whose effect may or may not be visible yet
   bit           pend_active = 0;
   int           pend_target;
@@ -183,6 +187,8 @@ module cetus_urpf_tb;
   int           pend_last;
   logic [127:0] pend_word;
   real          pend_start_time;
+  real          pend_token_time = -1.0;
+  bit           pend_fresh = 0;
   bit           pend_arm = 0;
   int           pend_owner = -1;
   int           command_count = 0;
@@ -192,6 +198,7 @@ module cetus_urpf_tb;
       0: return 2048;
       1, 2, 3, 4, 5: return 256;
       6: return 128;
+      7: return 1;
       default: return 0;
     endcase
   endfunction
@@ -200,6 +207,7 @@ module cetus_urpf_tb;
     case (target)
       0: return {89'd0, {39{1'b1}}};
       5, 6: return {64'd0, {64{1'b1}}};
+      7: return {116'd0, {12{1'b1}}};
       default: return {128{1'b1}};
     endcase
   endfunction
@@ -209,16 +217,28 @@ module cetus_urpf_tb;
       0: return {89'd0, shadow_root[index]};
       1, 2, 3, 4: return shadow_node[target][index];
       5: return {64'd0, shadow_result[index]};
-      default: return {64'd0, shadow_bitmap[index]};
+      6: return {64'd0, shadow_bitmap[index]};
+      default: return {116'd0, shadow_default[0]};
     endcase
   endfunction
 
+  function automatic logic [127:0] shadow_lane_word(int target, int index, bit lane);
+    if (target == 7)
+      return {116'd0, shadow_default[lane]};
+    return shadow_word(target, index);
+  endfunction
+
   function automatic void shadow_store(int target, int index, logic [127:0] word);
     case (target)
       0: shadow_root[index] = word[38:0];
       1, 2, 3, 4: shadow_node[target][index] = word;
       5: shadow_result[index] = word[63:0];
-      default: shadow_bitmap[index] = word[63:0];
+      6: shadow_bitmap[index] = word[63:0];
+      default:
+        for (int lane = 0; lane < 2; lane++) begin
+          shadow_default[lane] = word[11:0];
+          default_known[lane] = 1;
+        end
     endcase
   endfunction
 
@@ -244,8 +264,15 @@ module cetus_urpf_tb;
     return $countones(value);
   endfunction
 
-  // Walk of the table; returns {depth[2:0], hit, pass}
-  function automatic logic [4:0] walk(logic [31:0] addr, logic [5:0] port, logic [1:0] mode, bit use_new);
+  // Walk of the table up to the port's bitmap bit
+  typedef struct packed {
+    logic [10:0] best;
+    logic [2:0]  depth;
+    logic        hit;
+    logic        bit_set;
+  } walk_t;
+
+  function automatic walk_t walk_full(logic [31:0] addr, logic [5:0] port, bit use_new);
     logic [127:0] word;
     logic [10:0]  best;
     logic [7:0]   pointer;
@@ -254,8 +281,7 @@ module cetus_urpf_tb;
     logic [7:0]   result;
     logic [2:0]   depth;
     bit           active;
-    bit           hit;
-    bit           pass;
+    walk_t        found;
 
     word = table_word(0, int'(addr[31:21]), use_new);
     best = word[18:8];
@@ -287,15 +313,33 @@ module cetus_urpf_tb;
 
     word = table_word(5, int'(best[10:3]), use_new);
     result = word[8 * int'(best[2:0]) +: 8];
-    hit = result[7];
+    found.best = best;
+    found.depth = depth;
+    found.hit = result[7];
     word = table_word(6, int'(result[6:0]), use_new);
-    if (mode == 2'd0)
-      pass = 1;
-    else if (mode == 2'd1)
-      pass = hit;
-    else
-      pass = hit & word[int'(port)];
-    return {depth, hit, pass};
+    found.bit_set = word[int'(port)];
+    return found;
+  endfunction
+
+  // Walks that matched the default route alone, by the register's enable and leaf
+  function automatic bit default_only(logic [10:0] best, logic [11:0] register);
+    return register[11] && best == register[10:0];
+  endfunction
+
+  function automatic bit verdict(logic [1:0] mode, walk_t found, logic [11:0] register);
+    case (mode)
+      2'd0: return 1;
+      2'd1: return found.hit;
+      2'd2: return found.hit & found.bit_set;
+      default: return found.hit & !default_only(found.best, register);
+    endcase
+  endfunction
+
+  // Returns {depth[2:0], hit, pass}, mode 3 by lane 0's register
+  function automatic logic [4:0] walk(logic [31:0] addr, logic [5:0] port, logic [1:0] mode, bit use_new);
+    walk_t found;
+    found = walk_full(addr, port, use_new);
+    return {found.depth, found.hit, verdict(mode, found, shadow_default[0])};
   endfunction
 
   // Table extent: roots below root_limit, node pointers below node_limit (at most 240, so that slots
@@ -310,6 +354,14 @@ module cetus_urpf_tb;
     leaf_limit = 512;
   endfunction
 
+  // DATA for a target 7 write: the register's bits, with the 116 bits above them random
+  function automatic logic [127:0] default_data(logic [11:0] value);
+    logic [127:0] word;
+    word = rnd128();
+    word[11:0] = value;
+    return word;
+  endfunction
+
   function automatic logic [127:0] random_word(int target);
     logic [127:0] word;
     word = rnd128();
@@ -379,6 +431,12 @@ module cetus_urpf_tb;
     logic [31:0] addr;
     logic [1:0]  mode;
     logic [5:0]  port;
+    logic [10:0] best_old;
+    logic [10:0] best_new;
+    logic        bit_old;
+    logic        bit_new;
+    logic        entered;
+    logic        lane;
   } expect_t;
 
   expect_t expect_queue [4][$];
@@ -404,6 +462,13 @@ module cetus_urpf_tb;
   int  either_old = 0;
   int  either_new = 0;
   int  reset_first_cycle = -1;
+  int  default_unknown = 0;
+  int  mode3_bins [2][2][2][2];
+  int  beside_token [2][2];
+  int  other_modes_on_default [3];
+  int  default_after_core_reset = 0;
+  int  default_after_apb_reset = 0;
+  real apb_first_cycle_start = -1.0e9;
   int  reset_count = 0;
   bit  prev_in_reset = 0;
   bit  checks_on = 0;
@@ -429,6 +494,7 @@ module cetus_urpf_tb;
 
   function automatic void reset_takes_effect();
     expect_t kept [$];
+    pend_token_time = -1.0;
     reset_first_cycle = cycle;
     reset_count++;
     for (int p = 0; p < 4; p++) begin
@@ -464,6 +530,8 @@ module cetus_urpf_tb;
       end
       entry = expect_queue[p].pop_front();
       responses++;
+      if (!entry.entered)
+        fail($sformatf("bench: pipe %0d tag %0d answered but never entered a lane in the model", p, entry.tag));
       if (cycle - entry.accepted > max_latency)
         max_latency = cycle - entry.accepted;
       if ($isunknown({rsp_tag[p], rsp_pass[p], rsp_hit[p]}))
@@ -477,10 +545,11 @@ module cetus_urpf_tb;
       end else if (entry.either && {rsp_hit[p], rsp_pass[p]} == {entry.hit_new, entry.pass_new})
         either_new++;
       else
-        fail($sformatf("pipe %0d cycle %0d tag %0d addr %h mode %0d port %0d: hit %0d pass %0d, expected hit %0d pass %0d%s",
-                       p, cycle, entry.tag, entry.addr, entry.mode, entry.port, rsp_hit[p], rsp_pass[p],
+        fail($sformatf("pipe %0d cycle %0d tag %0d addr %h mode %0d port %0d lane %0d: hit %0d pass %0d, expected hit %0d pass %0d%s",
+                       p, cycle, entry.tag, entry.addr, entry.mode, entry.port, entry.lane, rsp_hit[p], rsp_pass[p],
                        entry.hit_old, entry.pass_old,
-                       entry.either ? $sformatf(" or hit %0d pass %0d", entry.hit_new, entry.pass_new) : ""));
+                       entry.either && {entry.hit_old, entry.pass_old} != {entry.hit_new, entry.pass_new} ?
+                       $sformatf(" or hit %0d pass %0d", entry.hit_new, entry.pass_new) : ""));
     end else begin
       if ({rsp_tag[p], rsp_pass[p], rsp_hit[p]} !== '0)
         fail($sformatf("pipe %0d: tag/pass/hit not 0 while rsp_valid is low", p));
@@ -496,8 +565,8 @@ module cetus_urpf_tb;
   function automatic void drive_pipe(int p, bit in_reset, bit first_after_reset, real accept_time);
     bit          ready;
     expect_t     entry;
-    logic [4:0]  result_old;
-    logic [4:0]  result_new;
+    walk_t       found_old;
+    walk_t       found_new;
 
     ready = req_ready[p];
     if (!pipe_fresh[p] && req_valid[p] && pipe_rate[p] < 100 && !in_reset && rnd(4) == 0)
@@ -531,22 +600,115 @@ module cetus_urpf_tb;
     accepted_total[p]++;
     if (cycle >= window_start && cycle < window_end)
       window_accepted[p]++;
-    result_old = walk(req_addr[p], req_port[p], req_mode[p], 0);
+    found_old = walk_full(req_addr[p], req_port[p], 0);
     entry.either = pend_active && accept_time > pend_start_time;
-    result_new = entry.either ? walk(req_addr[p], req_port[p], req_mode[p], 1) : result_old;
-    depth_count[result_old[4:2]]++;
+    found_new = entry.either ? walk_full(req_addr[p], req_port[p], 1) : found_old;
+    depth_count[found_old.depth]++;
     entry.due = cycle + LATENCY;
     entry.accepted = cycle;
     entry.tag = req_tag[p];
-    entry.hit_old = result_old[1];
-    entry.pass_old = result_old[0];
-    entry.hit_new = result_new[1];
-    entry.pass_new = result_new[0];
+    entry.hit_old = found_old.hit;
+    entry.hit_new = found_new.hit;
+    // mode 3 takes its pass at lane entry
+    entry.pass_old = verdict(req_mode[p], found_old, 12'd0);
+    entry.pass_new = verdict(req_mode[p], found_new, 12'd0);
     entry.optional = 0;
     entry.addr = req_addr[p];
     entry.mode = req_mode[p];
     entry.port = req_port[p];
+    entry.best_old = found_old.best;
+    entry.best_new = found_new.best;
+    entry.bit_old = found_old.bit_set;
+    entry.bit_new = found_new.bit_set;
+    entry.entered = 0;
+    entry.lane = 0;
     expect_queue[p].push_back(entry);
+    if (req_mode[p] == 2'd3 && found_old.hit && default_only(found_old.best, shadow_default[0])) begin
+      if (first_after_reset)
+        default_after_core_reset++;
+      if (accept_time > apb_first_cycle_start && accept_time < apb_first_cycle_start + 2.0 * APB_HALF)
+        default_after_apb_reset++;
+    end
+  endfunction
+
+  // Register value that a lookup entering a lane at entry_time sees: one value, or old and new while a target 7
+  // write is pending and its token time is not known
+  function automatic void default_seen(bit lane, real entry_time, output logic [11:0] first, output logic [11:0] second,
+                                       output bit known);
+    first = shadow_default[lane];
+    second = first;
+    known = default_known[lane];
+    if (!(pend_active && pend_target == 7) || entry_time < pend_start_time)
+      return;
+    if (pend_token_time >= 0.0) begin
+      if (entry_time > pend_token_time) begin
+        first = pend_word[11:0];
+        second = first;
+        known = 1;
+      end
+    end else begin
+      second = pend_word[11:0];
+    end
+  endfunction
+
+  // Lane entry of pipe p's oldest lookup still queued: mode 3 gets its verdict from the lane's register
+  function automatic void enter_lane(int p, bit lane);
+    expect_t     entry;
+    int          position;
+    real         entry_time;
+    logic [11:0] first;
+    logic [11:0] second;
+    bit          known;
+    bit          exact;
+    walk_t       found_old;
+    walk_t       found_new;
+
+    position = expect_queue[p].size() - queue_count[p] - (pipe_fresh[p] ? 1 : 0);
+    if (position < 0 || position >= expect_queue[p].size()) begin
+      fail($sformatf("bench: pipe %0d granted with no queued lookup in its model", p));
+      return;
+    end
+    entry = expect_queue[p][position];
+    entry_time = $realtime + core_half;
+    entry.entered = 1;
+    entry.lane = lane;
+
+    if (entry.mode == 2'd3) begin
+      default_seen(lane, entry_time, first, second, known);
+      found_old = '0;
+      found_new = '0;
+      found_old.best = entry.best_old;
+      found_old.hit = entry.hit_old;
+      found_old.bit_set = entry.bit_old;
+      found_new.best = entry.best_new;
+      found_new.hit = entry.hit_new;
+      found_new.bit_set = entry.bit_new;
+      entry.pass_old = verdict(2'd3, found_old, first);
+      entry.pass_new = verdict(2'd3, found_new, second);
+      exact = known && first == second && found_old == found_new;
+      if (!exact)
+        entry.either = 1;
+      if (!known && (entry.hit_old || entry.hit_new)) begin
+        entry.hit_new = entry.hit_old;
+        entry.pass_old = 0;
+        entry.pass_new = entry.hit_old;
+        default_unknown++;
+      end
+
+      if (exact) begin
+        mode3_bins[lane][default_only(entry.best_old, {1'b1, first[10:0]})][first[11]][entry.hit_old]++;
+        if (pend_active && pend_target == 7 && pend_token_time >= 0.0 &&
+            verdict(2'd3, found_old, pend_word[11:0]) != verdict(2'd3, found_old, shadow_default[lane])) begin
+          if (entry_time > pend_token_time - 1.5 * core_period && entry_time < pend_token_time)
+            beside_token[lane][0]++;
+          if (entry_time > pend_token_time && entry_time < pend_token_time + 1.5 * core_period)
+            beside_token[lane][1]++;
+        end
+      end
+    end else if (entry.hit_old && entry.best_old == shadow_default[lane][10:0] && default_known[lane]) begin
+      other_modes_on_default[entry.mode]++;
+    end
+    expect_queue[p][position] = entry;
   endfunction
 
   function automatic void core_step();
@@ -610,6 +772,7 @@ module cetus_urpf_tb;
           q = (xbar_pointer + k) % 4;
           if (granted < 2 && queue_count[q] > 0) begin
             grant[q] = 1;
+            enter_lane(q, granted == 1);
             granted++;
             last = q;
           end
@@ -702,6 +865,7 @@ module cetus_urpf_tb;
   logic [11:0] xfer_addr;
   logic [31:0] xfer_wdata;
   logic [3:0]  xfer_strb;
+  bit          xfer_read_strobes = 0;
   logic [31:0] xfer_rdata;
   bit          xfer_error;
 
@@ -714,8 +878,8 @@ module cetus_urpf_tb;
       apb_penable = 0;
       apb_pwrite = xfer_write;
       apb_paddr = xfer_addr;
-      apb_pwdata = xfer_write ? xfer_wdata : 32'd0;
-      apb_pstrb = xfer_write ? xfer_strb : 4'd0;
+      apb_pwdata = xfer_write || xfer_read_strobes ? xfer_wdata : 32'd0;
+      apb_pstrb = xfer_write || xfer_read_strobes ? xfer_strb : 4'd0;
       @(negedge apb_clk);
       apb_penable = 1;
       waits = 0;
@@ -740,6 +904,11 @@ module cetus_urpf_tb;
         fail($sformatf("apb_prdata unknown for %h", xfer_addr));
       if (xfer_write && xfer_addr[11:2] == COMMAND[11:2] && pend_arm) begin
         pend_start_time = last_edge_time;
+        // A target 7 token is timed exactly from the slot counter model, and from here on, before the token can
+        // enter. done_set_edge rests on the same time, so the completion check of the command fails if the model
+        // is a reserved cycle out.
+        if (pend_target == 7 && pend_fresh && !xfer_error && timing_reliable(last_edge_time))
+          pend_token_time = token_entry_time(last_edge_time);
         pend_arm = 0;
       end
       @(negedge apb_clk);
@@ -764,6 +933,14 @@ module cetus_urpf_tb;
     error = xfer_error;
   endtask
 
+  // A read that drives PWDATA and PSTRB as a write does, which APB4 does not allow
+  task automatic apb_read_strobed(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
+                                  output logic [31:0] rdata, output bit error);
+    xfer_read_strobes = 1;
+    apb_xfer(0, addr, wdata, strb, rdata, error);
+    xfer_read_strobes = 0;
+  endtask
+
   // Register model
   logic [31:0] model_target;
   logic [31:0] model_index;
@@ -905,22 +1082,27 @@ module cetus_urpf_tb;
   // The core copies the command at the third core edge after the access edge, and its first token enters at
   // the end of the first reserved cycle that starts two cycles after the copy. The acknowledge rises 16 edges
   // after the last token, and done is set at the third APB edge after that.
+  function automatic real token_entry_time(real access_edge);
+    int first_edge;
+    first_edge = int'($ceil((access_edge - slot_zero_time) / core_period));
+    return slot_zero_time + real'(32 * int'($ceil(real'(first_edge + 5) / 32.0))) * core_period;
+  endfunction
+
   function automatic real done_set_edge(real access_edge, int tokens);
-    int  first_edge;
-    int  entry;
     real ack_time;
     real apb_period;
     apb_period = 2.0 * APB_HALF;
-    first_edge = int'($ceil((access_edge - slot_zero_time) / core_period));
-    entry = 32 * int'($ceil(real'(first_edge + 5) / 32.0));
-    ack_time = slot_zero_time + real'(entry + 32 * (tokens - 1) + 16) * core_period;
+    ack_time = token_entry_time(access_edge) + real'(32 * (tokens - 1) + 16) * core_period;
     return APB_FIRST_EDGE + apb_period * ($ceil((ack_time - APB_FIRST_EDGE) / apb_period) + 2.0);
   endfunction
 
   // A command accepted soon after a core reset may be aborted by its event, so only later ones are timed
+  function automatic bit timing_reliable(real access_edge);
+    return core_rst_n && !core_sync1 && !core_sync2 && !core_in_reset && reset_end_time < access_edge - 100.0;
+  endfunction
+
   function automatic void time_command(int op);
-    timing_on = core_rst_n && !core_sync1 && !core_sync2 && !core_in_reset &&
-                reset_end_time < command_time - 100.0;
+    timing_on = timing_reliable(command_time);
     timing_command = command_count;
     timing_resets = reset_count;
     done_edge = done_set_edge(command_time, op == OP_FILL ? int'(model_last) - int'(model_index) + 1 : 1);
@@ -956,7 +1138,11 @@ module cetus_urpf_tb;
       pend_last = last;
       pend_word = word;
       pend_start_time = 1.0e12;
+      pend_token_time = -1.0;
+      pend_fresh = 1;
       pend_arm = 1;
+    end else begin
+      pend_fresh = 0;
     end
     pend_owner = command_count + 1;
   endfunction
@@ -1040,8 +1226,10 @@ module cetus_urpf_tb;
     logic [127:0] word;
     logic [127:0] old_word;
     logic [127:0] new_word;
-    do_table_read(target, index, rnd(2) == 1, word);
-    old_word = shadow_word(target, index);
+    bit lane;
+    lane = rnd(2) == 1;
+    do_table_read(target, index, lane, word);
+    old_word = shadow_lane_word(target, index, lane);
     new_word = table_word(target, index, 1);
     if (word !== old_word && word !== new_word)
       fail($sformatf("%s: %0d[%0d] reads %h, expected %h", what, target, index, word, new_word));
@@ -1257,9 +1445,13 @@ module cetus_urpf_tb;
   endtask
 
   // Fills every word that a lookup below root_limit can read
+  bit default_auto = 1;
+
   task automatic init_tables(int extra_writes);
+    logic [127:0] first_root;
+    first_root = random_word(0);
     for (int s = 0; s < (root_limit + 127) / 128; s++)
-      table_fill(0, 128 * s, 128 * s + 127, random_word(0));
+      table_fill(0, 128 * s, 128 * s + 127, s == 0 ? first_root : random_word(0));
     for (int level = 1; level <= 4; level++)
       for (int s = 0; s < (node_limit == 240 ? 256 : node_limit) / 32; s++)
         table_fill(level, 32 * s, 32 * s + 31, random_word(level));
@@ -1279,6 +1471,13 @@ module cetus_urpf_tb;
       else
         table_write(6, rnd(128), random_word(6));
     end
+
+    // Default route on the first root block's leaf, with a valid result, so that walks of every mode end on it.
+    // The DATA bits above the register's 12 are random and must be ignored.
+    if (default_auto) begin
+      set_result(first_root[18:8], 1);
+      table_write(7, 0, default_data({1'b1, first_root[18:8]}));
+    end
   endtask
 
   // A random address whose walk reads at least the given depth
@@ -1294,35 +1493,10 @@ module cetus_urpf_tb;
     return addr;
   endfunction
 
-  // Best leaf of a walk (bench copy of the walk without the result stage)
   function automatic logic [10:0] best_leaf(logic [31:0] addr);
-    logic [127:0] word;
-    logic [10:0]  best;
-    logic [7:0]   pointer;
-    logic [4:0]   slot;
-    bit           active;
-    word = table_word(0, int'(addr[31:21]), 0);
-    best = word[18:8];
-    pointer = word[7:0];
-    active = word[19];
-    for (int level = 1; level <= 3; level++) begin
-      slot = level == 1 ? addr[20:16] : level == 2 ? addr[15:11] : addr[10:6];
-      if (active) begin
-        word = table_word(level, int'(pointer), 0);
-        if (word[32 + int'(slot)])
-          best = word[82:72] + 11'(popcount({32'd0, word[63:32] & ((32'd1 << slot) - 32'd1)}));
-        if (word[int'(slot)])
-          pointer = word[71:64] + 8'(popcount({32'd0, word[31:0] & ((32'd1 << slot) - 32'd1)}));
-        else
-          active = 0;
-      end
-    end
-    if (active) begin
-      word = table_word(4, int'(pointer), 0);
-      if (word[int'(addr[5:0])])
-        best = word[74:64] + 11'(popcount(word[63:0] & ((64'd1 << addr[5:0]) - 64'd1)));
-    end
-    return best;
+    walk_t found;
+    found = walk_full(addr, 6'd0, 0);
+    return found.best;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -1381,6 +1555,9 @@ module cetus_urpf_tb;
     $display("walk depth 0..4: %0d %0d %0d %0d %0d", depth_count[0], depth_count[1], depth_count[2],
              depth_count[3], depth_count[4]);
     $display("fill of %0d words took %0d reserved cycles from its access edge to done", fill_count, reserved_during);
+    $display("mode 3 lookups on the default leaf (lanes 0 and 1): %0d and %0d failed, %0d and %0d missed; elsewhere %0d and %0d",
+             mode3_bins[0][1][1][1], mode3_bins[1][1][1][1], mode3_bins[0][1][1][0], mode3_bins[1][1][1][0],
+             mode3_bins[0][0][1][1] + mode3_bins[0][0][1][0], mode3_bins[1][0][1][1] + mode3_bins[1][0][1][0]);
     $display("FIGURE window_start_ns %0.1f", window_start_time);
     $display("FIGURE window_end_ns %0.1f", window_end_time);
     $display("FIGURE lookups_per_cycle %0.3f", rate);
@@ -1399,6 +1576,9 @@ module cetus_urpf_tb;
       fail($sformatf("fill of %0d words needed %0d reserved cycles", fill_count, reserved_during));
     if (depth_count[4] == 0 || depth_count[0] == 0)
       fail("workload lacked walks to L4 or walks that stop at the root");
+    for (int lane = 0; lane < 2; lane++)
+      if (mode3_bins[lane][1][1][1] == 0 || mode3_bins[lane][0][1][1] == 0)
+        fail($sformatf("workload lacked mode 3 hits in lane %0d on the default leaf or elsewhere", lane));
   endtask
 
   // Staging writes while a command is pending or a fill runs
@@ -2124,7 +2304,7 @@ module cetus_urpf_tb;
     logic [127:0] word;
     logic [11:0] unmapped [8];
     logic [31:0] command_before;
-    int bad [8][4];
+    int bad [10][4];
 
     power_on();
 
@@ -2161,12 +2341,14 @@ module cetus_urpf_tb;
     // refused commands leave STATUS and COMMAND alone
     bad[0] = '{1, 0, 0, 32'h0};     // pstrb[0] low
     bad[1] = '{0, 0, 0, 32'hF};     // op 0
-    bad[2] = '{1, 7, 0, 32'hF};     // target 7
+    bad[2] = '{1, 7, 1, 32'hF};     // default route index out of range
     bad[3] = '{1, 1, 256, 32'hF};   // L1 index out of range
     bad[4] = '{3, 6, 128, 32'hF};   // bitmap index out of range
     bad[5] = '{2, 5, 10, 32'hF};    // fill with LAST below INDEX (LAST 9)
     bad[6] = '{2, 4, 200, 32'hF};   // fill with LAST out of range (LAST 300)
     bad[7] = '{3, 5, 300, 32'hF};   // result index out of range
+    bad[8] = '{2, 7, 0, 32'hF};     // default route fill with LAST out of range (LAST 300)
+    bad[9] = '{3, 7, 1, 32'hF};     // default route read of index 1
     reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
     foreach (bad[i]) begin
       reg_write(TARGET, 32'(bad[i][1]), 4'hF, 0, "TARGET");
@@ -2179,9 +2361,9 @@ module cetus_urpf_tb;
     end
 
     // every target read back from both lanes, each read after one of another word
-    for (int t = 0; t <= 6; t++) begin
+    for (int t = 0; t <= 7; t++) begin
       int index;
-      index = rnd(t == 0 ? 2048 : t == 6 ? 128 : 256);
+      index = rnd(target_size(t));
       table_write(t, index, rnd128());
       table_read(t, index, 0, word);
       if (word !== shadow_word(t, index))
@@ -2225,6 +2407,387 @@ module cetus_urpf_tb;
     reg_expect(STATUS, 32'h2, "STATUS after clearing core_reset");
   endtask
 
+  // Reads with PSTRB set and PWDATA driven write nothing, and the fill staged before them runs as staged
+  task automatic test_read_strobes();
+    logic [31:0]  status;
+    logic [31:0]  value;
+    logic [31:0]  expected;
+    logic [127:0] word;
+    logic [11:0]  addr;
+    bit           error;
+
+    power_on();
+    word = random_word(4);
+    stage(4, 0, 250, 253, word);
+
+    // each staging register, with PWDATA the inverse of its value
+    for (int r = 0; r < 7; r++) begin
+      case (r)
+        0: begin addr = TARGET; expected = model_target; end
+        1: begin addr = INDEX; expected = model_index; end
+        2: begin addr = LAST; expected = model_last; end
+        default: begin addr = DATA0 + 12'(4 * (r - 3)); expected = model_data[r - 3]; end
+      endcase
+      apb_read_strobed(addr, ~expected, 4'hF, value, error);
+      if (error !== 1'b0 || value !== expected)
+        fail($sformatf("read of %h with pstrb 1111 and pwdata %h: pslverr %0d, data %h, expected %h",
+                       addr, ~expected, error, value, expected));
+    end
+    check_staging("after reads with pstrb set");
+
+    // STATUS keeps core_reset and COMMAND starts nothing
+    core_reset_pulse(4.0);
+    core_cycles(10);
+    apb_align();
+    wait_idle(2000.0, "core reset", status);
+    if (status !== 32'h8)
+      fail($sformatf("STATUS after an idle core reset is %h, expected 8", status));
+    apb_read_strobed(STATUS, 32'h8, 4'hF, value, error);
+    if (error !== 1'b0 || value !== 32'h8)
+      fail($sformatf("STATUS read with pstrb 1111 and pwdata 8: pslverr %0d, data %h, expected 8", error, value));
+    apb_read_strobed(COMMAND, 32'(OP_FILL), 4'hF, value, error);
+    if (error !== 1'b0 || value !== model_command)
+      fail($sformatf("COMMAND read with pstrb 1111 and pwdata 2: pslverr %0d, data %h, expected %h",
+                     error, value, model_command));
+    reg_expect(STATUS, 32'h8, "STATUS after reads of STATUS and COMMAND with pstrb set");
+    reg_expect(COMMAND, model_command, "COMMAND after a read with pstrb set");
+    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
+
+    // The fill restages nothing, so it runs on the registers as the reads left them
+    table_fill(4, 250, 253, word);
+    table_check(4, 250, "first node of the fill staged before the reads");
+    table_check(4, 253, "last node of the fill staged before the reads");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Default route
+
+  logic [31:0] probe_sets [2][$];
+
+  function automatic void default_knobs();
+    pipes_off();
+    probe_addr = {};
+    probe_sets[0] = {};
+    probe_sets[1] = {};
+    probe_percent = 0;
+    mode_fixed = -1;
+    default_auto = 1;
+    root_limit = 2048;
+    node_limit = 240;
+    leaf_limit = 2048;
+    default_unknown = 0;
+    default_after_core_reset = 0;
+    default_after_apb_reset = 0;
+    for (int lane = 0; lane < 2; lane++)
+      for (int match = 0; match < 2; match++) begin
+        beside_token[lane][match] = 0;
+        for (int enable = 0; enable < 2; enable++)
+          for (int hit = 0; hit < 2; hit++)
+            mode3_bins[lane][match][enable][hit] = 0;
+      end
+    for (int mode = 0; mode < 3; mode++)
+      other_modes_on_default[mode] = 0;
+  endfunction
+
+  // A result byte made valid or not, with a random bitmap index
+  task automatic set_result(logic [10:0] leaf, bit valid);
+    logic [63:0] word;
+    word = shadow_result[leaf[10:3]];
+    word[8 * int'(leaf[2:0]) +: 8] = {valid, 7'(rnd(128))};
+    table_write(5, int'(leaf[10:3]), {64'd0, word});
+  endtask
+
+  // A root entry with the given default leaf, and probes under it
+  task automatic plant_root(int root, logic [10:0] leaf, bit child, int set);
+    logic [127:0] word;
+    logic [31:0]  addr;
+    word = random_word(0);
+    word[19] = child;
+    word[18:8] = leaf;
+    table_write(0, root, word);
+    for (int i = 0; i < 6; i++) begin
+      addr = rnd32();
+      addr[31:21] = 11'(root);
+      probe_sets[set].push_back(addr);
+    end
+  endtask
+
+  // Both lanes read back against the shadow. DATA is staged at random first, since a read token that wrote would
+  // otherwise leave the register as it was.
+  task automatic check_default_lanes(input string what);
+    logic [127:0] word;
+    for (int lane = 0; lane < 2; lane++) begin
+      stage(7, lane, 0, int'(model_last), rnd128());
+      table_read(7, 0, lane, word);
+      if (!default_known[lane] || word !== {116'd0, shadow_default[lane]})
+        fail($sformatf("%s: lane %0d default route reads %h, expected %h", what, lane, word, shadow_default[lane]));
+    end
+  endtask
+
+  // INDEX above 0 refused for every op, LAST above 0 refused for a fill and ignored otherwise
+  task automatic default_refusals();
+    logic [31:0]  status;
+    logic [31:0]  command_before;
+    logic [127:0] word;
+    logic [11:0]  value;
+    logic [11:0]  kept;
+
+    kept = shadow_default[0];
+    status_read(status);
+    stage(7, 0, 1, 0, {model_data[3], model_data[2], model_data[1], model_data[0]});
+    for (int op = OP_WRITE; op <= OP_READ; op++) begin
+      reg_read(COMMAND, command_before, 0, "COMMAND");
+      start_command(op, 1, $sformatf("target 7 op %0d with INDEX 1", op));
+      reg_expect(STATUS, status, "STATUS after a refused target 7 command");
+      reg_expect(COMMAND, command_before, "COMMAND after a refused target 7 command");
+    end
+    stage(7, 0, 0, 1, {model_data[3], model_data[2], model_data[1], model_data[0]});
+    reg_read(COMMAND, command_before, 0, "COMMAND");
+    start_command(OP_FILL, 1, "target 7 fill to LAST 1");
+    reg_expect(STATUS, status, "STATUS after a refused target 7 fill");
+    reg_expect(COMMAND, command_before, "COMMAND after a refused target 7 fill");
+    check_default_lanes("after the refused commands");
+    if (shadow_default[0] !== kept)
+      fail("bench: a refused command changed the register's shadow");
+
+    value = {1'b1, ~kept[10:0]};
+    table_write(7, 0, default_data(value));
+    if (model_last != 1)
+      fail("bench: the write with LAST 1 was staged without it");
+    check_default_lanes("write with LAST 1");
+    table_read(7, 0, 1, word);
+    if (word !== {116'd0, value})
+      fail($sformatf("read with LAST 1 gives %h, expected %h", word, value));
+    table_write(7, 0, {116'd0, kept});
+  endtask
+
+  // Bring-up, refusals, and mode 3 per lane with the leaf equal to the register or not, enabled or not, valid or not
+  task automatic test_default_route();
+    logic [10:0] leaf;
+    logic [11:0] value;
+
+    default_knobs();
+    power_on();
+
+    // Bring-up: no lookup yet, and the register has never been written
+    if (default_known[0] || default_known[1] || responses != 0 || command_count != 0)
+      fail("bench: the bring-up write is not the first command since power-up");
+    value = {1'b1, 11'(rnd(2048))};
+    table_write(7, 0, default_data(value));
+    check_default_lanes("bring-up write");
+    leaf = 11'(16 + rnd(400));
+    table_fill(7, 0, 0, default_data({1'b1, leaf}));
+    check_default_lanes("bring-up fill");
+    default_refusals();
+
+    // The register keeps the bring-up fill's value, and the table is built around its leaf
+    compact_table();
+    default_auto = 0;
+    init_tables(4);
+    plant_root(192, leaf, 0, 0);
+    plant_root(193, leaf, 0, 0);
+    plant_root(194, leaf, 1, 0);
+    for (int k = 0; k < 11; k++)
+      plant_root(195 + k, leaf ^ 11'(1 << k), 0, 1);
+    set_result(leaf, 1);
+    for (int k = 0; k < 11; k++)
+      set_result(leaf ^ 11'(1 << k), 1);
+    probe_addr = {probe_sets[0], probe_sets[1]};
+    probe_percent = 60;
+    pipes_on(70);
+    core_cycles(400);
+
+    // Mid-traffic: disable, enable by a fill, result invalid, disable again
+    table_write(7, 0, default_data({1'b0, leaf}));
+    check_default_lanes("mid-traffic write, disabled");
+    core_cycles(400);
+    table_fill(7, 0, 0, default_data({1'b1, leaf}));
+    check_default_lanes("mid-traffic fill, enabled");
+    core_cycles(400);
+    set_result(leaf, 0);
+    core_cycles(400);
+    table_write(7, 0, default_data({1'b0, leaf}));
+    check_default_lanes("mid-traffic write, disabled, result invalid");
+    core_cycles(400);
+    table_write(7, 0, {116'd0, 1'b1, leaf});
+    core_cycles(200);
+    drain();
+
+    for (int lane = 0; lane < 2; lane++)
+      for (int match = 0; match < 2; match++)
+        for (int enable = 0; enable < 2; enable++)
+          for (int hit = 0; hit < 2; hit++) begin
+            $display("mode 3, lane %0d, leaf %s register, enable %0d, hit %0d: %0d lookups", lane,
+                     match ? "equal to" : "not", enable, hit, mode3_bins[lane][match][enable][hit]);
+            if (mode3_bins[lane][match][enable][hit] == 0)
+              fail($sformatf("no mode 3 lookup in lane %0d with match %0d, enable %0d, hit %0d", lane, match, enable, hit));
+          end
+    for (int mode = 0; mode < 3; mode++) begin
+      $display("mode %0d lookups that hit on the default leaf: %0d", mode, other_modes_on_default[mode]);
+      if (other_modes_on_default[mode] == 0)
+        fail($sformatf("no mode %0d lookup hit on the default leaf", mode));
+    end
+    if (default_unknown != 0)
+      fail($sformatf("%0d mode 3 lookups ran with an unknown register", default_unknown));
+  endtask
+
+  // Target 7 writes in full traffic, every lookup a mode 3 source whose verdict the write changes.
+  // The bench knows the token's entry edge from its slot-counter model: the core copies the command at the third
+  // core edge after the COMMAND access edge, and the token enters at the end of the first reserved cycle that
+  // begins two cycles after the copy (token_entry_time). The done-time check of each command rests on the same
+  // edge, so a model one reserved cycle out fails there too. Lookups granted in the cycle before the reserved one
+  // must see the old value and those granted in the cycle after it the new value, in either lane.
+  task automatic test_default_order();
+    logic [10:0] leaf [2];
+    logic [11:0] values [6];
+    logic [11:0] old_value;
+    int          counted [2][2];
+
+    default_knobs();
+    power_on();
+    compact_table();
+    init_tables(4);
+    leaf[0] = 11'(16 + rnd(200));
+    leaf[1] = leaf[0] + 11'(1 + rnd(200));
+    for (int set = 0; set < 2; set++) begin
+      plant_root(200 + 2 * set, leaf[set], 0, set);
+      plant_root(201 + 2 * set, leaf[set], 0, set);
+      set_result(leaf[set], 1);
+    end
+    table_write(7, 0, {116'd0, 1'b1, leaf[0]});
+
+    values[0] = {1'b1, leaf[1]};
+    values[1] = {1'b0, leaf[1]};
+    values[2] = {1'b1, leaf[0]};
+    values[3] = {1'b1, leaf[1]};
+    values[4] = {1'b0, leaf[0]};
+    values[5] = {1'b1, leaf[0]};
+    pipes_on(100);
+    mode_fixed = 3;
+    probe_percent = 100;
+    foreach (values[i]) begin
+      old_value = shadow_default[0];
+      probe_addr = {};
+      for (int set = 0; set < 2; set++)
+        if (default_only(leaf[set], old_value) != default_only(leaf[set], values[i]))
+          probe_addr = {probe_addr, probe_sets[set]};
+      core_cycles(40 + rnd(32));
+      counted = beside_token;
+      stage(7, 0, 0, 0, default_data(values[i]));
+      start_command(i % 2 == 1 ? OP_FILL : OP_WRITE, 0, "target 7 in full traffic");
+      if (pend_token_time < 0.0)
+        fail("bench: the token time of a target 7 command in full traffic is not known");
+      finish_command("target 7 in full traffic", command_limit(1));
+      $display("register %h to %h, token at %0.1f ns: lookups beside it in lanes 0 and 1: %0d before, %0d after; %0d before, %0d after",
+               old_value, values[i], pend_token_time, beside_token[0][0] - counted[0][0], beside_token[0][1] - counted[0][1],
+               beside_token[1][0] - counted[1][0], beside_token[1][1] - counted[1][1]);
+      for (int lane = 0; lane < 2; lane++)
+        for (int side = 0; side < 2; side++)
+          if (beside_token[lane][side] == counted[lane][side])
+            fail($sformatf("no lookup changed by the write entered lane %0d in the cycle %s its token", lane,
+                           side == 0 ? "before" : "after"));
+      core_cycles(60);
+    end
+    drain();
+    if (default_unknown != 0)
+      fail($sformatf("%0d mode 3 lookups ran with an unknown register", default_unknown));
+  endtask
+
+  // Each reset alone in full mode 3 traffic from default-only sources, and a target 7 command first after each
+  task automatic test_default_reset();
+    logic [31:0]  value;
+    logic [127:0] word;
+    logic [10:0]  leaf;
+    logic [10:0]  other;
+    int           xfers;
+    int           counted;
+
+    default_knobs();
+    power_on();
+    compact_table();
+    init_tables(4);
+    leaf = shadow_default[0][10:0];
+    other = leaf ^ 11'(1 + rnd(64));
+    plant_root(210, leaf, 0, 0);
+    plant_root(211, leaf, 0, 0);
+    plant_root(212, other, 0, 1);
+    plant_root(213, other, 0, 1);
+    set_result(leaf, 1);
+    set_result(other, 1);
+    probe_addr = probe_sets[0];
+    probe_percent = 50;
+    pipes_on(100);
+
+    // Core resets: a read, then a write, as the first APB access after each, staged before the reset
+    for (int i = 0; i < 2; i++) begin
+      if (i == 0)
+        stage(7, 1, 0, int'(model_last), {model_data[3], model_data[2], model_data[1], model_data[0]});
+      else
+        stage(7, 0, 0, int'(model_last), default_data({1'b1, other}));
+      core_cycles(100);
+      mode_fixed = 3;
+      probe_percent = 100;
+      core_cycles(8);
+      counted = default_after_core_reset;
+      xfers = xfer_count;
+      core_reset_pulse(4.0);
+      core_cycles(20);
+      mode_fixed = -1;
+      probe_percent = 50;
+      // no APB access until the core-reset event has been handled
+      core_cycles(500);
+      start_command(i == 0 ? OP_READ : OP_WRITE, 0, "target 7 command first after a core reset");
+      if (command_xfer != xfers + 1)
+        fail("bench: the target 7 command was not the first access after the core reset");
+      finish_command("target 7 command first after a core reset", command_limit(1));
+      if (i == 0) begin
+        for (int w = 0; w < 4; w++) begin
+          reg_read(READ0 + 12'(4 * w), value, 0, "READ");
+          word[32 * w +: 32] = value;
+          model_read[w] = value;
+        end
+        if (word !== {116'd0, shadow_default[1]})
+          fail($sformatf("lane 1 default route read first after a core reset: %h, expected %h", word, shadow_default[1]));
+      end
+      check_default_lanes("after a core reset");
+      reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
+      if (default_after_core_reset == counted)
+        fail("no mode 3 lookup from a default-only source was accepted in the first cycle after the core reset");
+      probe_addr = probe_sets[i];
+      core_cycles(100);
+    end
+
+    // APB resets: the first command after each is a target 7 read, then a write
+    for (int i = 0; i < 2; i++) begin
+      mode_fixed = 3;
+      probe_percent = 100;
+      core_cycles(50);
+      counted = default_after_apb_reset;
+      apb_reset_pulse(27.0 + 10.0 * i);
+      wait_apb_ready();
+      apb_first_cycle_start = $realtime + APB_HALF;
+      if (i == 0) begin
+        table_read(7, 0, 1, word);
+        if (word !== {116'd0, shadow_default[1]})
+          fail($sformatf("lane 1 default route read first after an APB reset: %h, expected %h", word, shadow_default[1]));
+      end else begin
+        table_write(7, 0, default_data({1'b1, leaf}));
+      end
+      check_default_lanes("after an APB reset");
+      reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
+      if (default_after_apb_reset == counted)
+        fail("no mode 3 lookup from a default-only source was accepted in the first APB cycle after the APB reset");
+      mode_fixed = -1;
+      probe_percent = 50;
+      core_cycles(100);
+    end
+    drain();
+    $display("default-only mode 3 lookups accepted first after a reset: %0d core, %0d APB",
+             default_after_core_reset, default_after_apb_reset);
+    if (default_unknown != 0)
+      fail($sformatf("%0d mode 3 lookups ran with an unknown register", default_unknown));
+  endtask
+
   // The specification's worked example: 10.1.2.3 from port 12, strict
   function automatic void walk_example();
     logic [4:0] result;
@@ -2310,6 +2873,8 @@ module cetus_urpf_tb;
     end
     for (int d = 0; d < 5; d++)
       depth_count[d] = 0;
+    for (int lane = 0; lane < 2; lane++)
+      default_known[lane] = 0;
     model_reset();
 
     walk_example();
@@ -2343,7 +2908,11 @@ module cetus_urpf_tb;
           "ready_reset": test_ready_reset();
           "reset_alone": test_reset_alone();
           "apb_map": test_apb_map();
+          "read_strobes": test_read_strobes();
           "core_reset_twice": test_core_reset_twice();
+          "default_route": test_default_route();
+          "default_order": test_default_order();
+          "default_reset": test_default_reset();
           default: fail($sformatf("unknown test %s", tests[i]));
         endcase
     end
