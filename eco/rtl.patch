diff --git a/rtl/urpf_lane.sv b/rtl/urpf_lane.sv
index 39d9a65..7df11ff 100644
--- a/rtl/urpf_lane.sv
+++ b/rtl/urpf_lane.sv
@@ -2,7 +2,8 @@
 // A lookup enters at the entry register and meets each macro at a fixed offset (root +1, L1 +3, L2 +5, L3 +7,
 // L4 +9, result +11, bitmap +13 edges after entry), and its verdict is registered at +15. A table token enters
 // instead of a lookup and writes or reads its target macro at that macro's own offset, so it never meets a lookup
-// there. Data registers of a stage are clocked only while a lookup is in it.
+// there. The default-route register is written at the result memory's offset, so it changes between the same
+// two lookups as the result memory. Data registers of a stage are clocked only while a lookup is in it.
 module urpf_lane #(
   parameter int IW = 5
 ) (
@@ -150,6 +151,7 @@ module urpf_lane #(
   logic token_l4;
   logic token_result;
   logic token_bitmap;
+  logic token_default;
 
   assign token_root = token_q[0] & (tok_target_q == TARGET_ROOT);
   assign token_l1 = token_q[2] & (tok_target_q == TARGET_L1);
@@ -158,6 +160,7 @@ module urpf_lane #(
   assign token_l4 = token_q[8] & (tok_target_q == TARGET_L4);
   assign token_result = token_q[10] & (tok_target_q == TARGET_RESULT);
   assign token_bitmap = token_q[12] & (tok_target_q == TARGET_BITMAP);
+  assign token_default = token_q[10] & (tok_target_q == TARGET_DEFAULT);
 
   // Root
   logic [38:0] root_rdata;
@@ -327,10 +330,10 @@ module urpf_lane #(
     .out_best  (l4_best)
   );
 
-  // The walk ends at L4, so only the leaf's byte offset is used from here on
+  // The walk ends at L4, so it leaves no active flag
   logic unused_l4;
 
-  assign unused_l4 = ^{l4_active, l4_best[10:3]};
+  assign unused_l4 = l4_active;
 
   // Result
   logic [63:0] result_rdata;
@@ -364,12 +367,35 @@ module urpf_lane #(
     .rdata(bitmap_rdata)
   );
 
+  // Default route
+  // The register has no reset, like the tables, and is clocked on the lane's free clock through an enable, since
+  // the result stage's clock runs only for lookups and a token never makes it run.
+  logic [DEFAULT_WIDTH-1:0] default_q;
+  logic                     default_match;
+  logic                     default_match12_q;
+  logic                     default_match13_q;
+  logic                     default_match14_q;
+
+  always_ff @(posedge clk) begin
+    if (token_default & tok_write_q) begin
+      default_q <= wdata[DEFAULT_WIDTH-1:0];
+    end
+  end
+
+  assign default_match = default_q[11] & (l4_best == default_q[10:0]);
+
+  always_ff @(posedge stage_clk[12]) begin
+    default_match12_q <= default_match;
+  end
+
   always_ff @(posedge stage_clk[13]) begin
     hit13_q <= result_q[7];
+    default_match13_q <= default_match12_q;
   end
 
   always_ff @(posedge stage_clk[14]) begin
     hit14_q <= hit13_q;
+    default_match14_q <= default_match13_q;
     port_bit_q <= bitmap_rdata[g_port[13].port_q];
   end
 
@@ -383,7 +409,10 @@ module urpf_lane #(
     out_pipe <= g_route[14].route_q[CW-9 -: 2];
     out_index <= g_route[14].route_q[2 +: IW];
     out_hit <= hit14_q;
-    out_pass <= (mode14 == MODE_NONE) | (hit14_q & ((mode14 == MODE_LOOSE) | port_bit_q));
+    out_pass <= (mode14 == MODE_NONE) |
+                (hit14_q & ((mode14 == MODE_LOOSE) |
+                            ((mode14 == MODE_STRICT) & port_bit_q) |
+                            ((mode14 == MODE_NO_DEFAULT) & !default_match14_q)));
   end
 
   assign out_valid = lookup_q[15];
@@ -399,7 +428,8 @@ module urpf_lane #(
                                    (token_q[7] & (tok_target_q == TARGET_L3)) |
                                    (token_q[9] & (tok_target_q == TARGET_L4)) |
                                    (token_q[11] & (tok_target_q == TARGET_RESULT)) |
-                                   (token_q[13] & (tok_target_q == TARGET_BITMAP)));
+                                   (token_q[13] & (tok_target_q == TARGET_BITMAP)) |
+                                   (token_q[11] & (tok_target_q == TARGET_DEFAULT)));
 
   always_comb begin
     case (tok_target_q)
@@ -409,6 +439,7 @@ module urpf_lane #(
       TARGET_L3: rb_word = l3_rdata;
       TARGET_L4: rb_word = l4_rdata;
       TARGET_RESULT: rb_word = 128'(result_rdata);
+      TARGET_DEFAULT: rb_word = 128'(default_q);
       default: rb_word = 128'(bitmap_rdata);
     endcase
   end
@@ -432,6 +463,11 @@ module urpf_lane #(
     end
   end
 
+  // The default-route register takes the write-data bus under its two-cycle path
+  assert property (@(posedge clk) disable iff (rst)
+    (token_default && tok_write_q) |-> $stable(wdata[DEFAULT_WIDTH-1:0]) && $past($stable(wdata[DEFAULT_WIDTH-1:0])))
+    else $error("default-route register loads from a write-data bus that changed within two cycles");
+
   // Tokens enter only in the reserved cycle, alone and at least 32 cycles apart
   always_ff @(posedge clk) begin
     if (!rst) begin
diff --git a/rtl/urpf_pkg.sv b/rtl/urpf_pkg.sv
index f444742..76164bb 100644
--- a/rtl/urpf_pkg.sv
+++ b/rtl/urpf_pkg.sv
@@ -22,7 +22,7 @@ package urpf_pkg;
   localparam logic [1:0] MODE_NONE = 2'd0;
   localparam logic [1:0] MODE_LOOSE = 2'd1;
   localparam logic [1:0] MODE_STRICT = 2'd2;
-  localparam logic [1:0] MODE_RESERVED = 2'd3;
+  localparam logic [1:0] MODE_NO_DEFAULT = 2'd3;
 
   // Reserved cycle
   localparam int SLOT_WIDTH = 5;
@@ -37,7 +37,7 @@ package urpf_pkg;
   localparam logic [2:0] TARGET_L4 = 3'd4;
   localparam logic [2:0] TARGET_RESULT = 3'd5;
   localparam logic [2:0] TARGET_BITMAP = 3'd6;
-  localparam logic [2:0] TARGET_BAD = 3'd7;
+  localparam logic [2:0] TARGET_DEFAULT = 3'd7;
 
   // Table commands
   localparam int OP_WIDTH = 2;
@@ -56,6 +56,7 @@ package urpf_pkg;
   localparam int NODE_WIDTH = 128;
   localparam int RESULT_WIDTH = 64;
   localparam int BITMAP_WIDTH = 64;
+  localparam int DEFAULT_WIDTH = 12;
 
   // Walk fields
   localparam int ROOT_INDEX_WIDTH = 11;
diff --git a/rtl/urpf_update_apb.sv b/rtl/urpf_update_apb.sv
index e48abe1..0df8011 100644
--- a/rtl/urpf_update_apb.sv
+++ b/rtl/urpf_update_apb.sv
@@ -225,6 +225,7 @@ module urpf_update_apb
     case (target_q)
       TARGET_ROOT:   index_limit = 11'(ROOT_DEPTH - 1);
       TARGET_BITMAP: index_limit = 11'(BITMAP_DEPTH - 1);
+      TARGET_DEFAULT: index_limit = 11'd0;
       default:       index_limit = 11'(NODE_DEPTH - 1);
     endcase
   end
@@ -233,7 +234,7 @@ module urpf_update_apb
   assign index_ok = (index_q <= index_limit);
   assign last_ok  = (last_q <= index_limit) && (last_q >= index_q);
 
-  assign command_ok = !busy && apb_pstrb[0] && (write_op != 2'd0) && (target_q != TARGET_BAD) && index_ok &&
+  assign command_ok = !busy && apb_pstrb[0] && (write_op != 2'd0) && index_ok &&
                       ((write_op != OP_FILL) || last_ok);
 
   assign command_start = write && sel_command && command_ok;
