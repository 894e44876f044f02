// Walk lane: one full copy of the table and the pipeline that walks it, one lookup per cycle.
// A lookup enters at the entry register and meets each macro at a fixed offset (root +1, L1 +3, L2 +5, L3 +7,
// L4 +9, result +11, bitmap +13 edges after entry), and its verdict is registered at +15. A table token enters
// instead of a lookup and writes or reads its target macro at that macro's own offset, so it never meets a lookup
// there. Data registers of a stage are clocked only while a lookup is in it.
module urpf_lane #(
  parameter int IW = 5
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // Lookup in
  input  logic           in_valid,
  input  logic [31:0]    in_addr,
  input  logic [5:0]     in_port,
  input  logic [1:0]     in_mode,
  input  logic [7:0]     in_tag,
  input  logic [1:0]     in_pipe,
  input  logic [IW-1:0]  in_index,

  // Table token in
  input  logic           tok_valid,
  input  logic           tok_write,
  input  logic [2:0]     tok_target,
  input  logic [10:0]    tok_index,
  input  logic [127:0]   wdata,

  // Verdict
  output logic           out_valid,
  output logic [1:0]     out_pipe,
  output logic [IW-1:0]  out_index,
  output logic [7:0]     out_tag,
  output logic           out_pass,
  output logic           out_hit,

  // Readback
  output logic           rb_valid,
  output logic [127:0]   rb_data
);

  import urpf_pkg::*;

  localparam int STAGES = 16;
  localparam int CW = 12 + IW;

  // Lookup and token position
  logic [STAGES-1:0] lookup_q;
  logic [13:0]       token_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= '0;
      token_q <= '0;
    end else begin
      lookup_q <= {lookup_q[STAGES-2:0], in_valid};
      token_q <= {token_q[12:0], tok_valid};
    end
  end

  // Stage clocks
  logic [STAGES-1:0] stage_en;
  logic [STAGES-1:0] stage_clk;

  assign stage_en = {lookup_q[STAGES-2:0], in_valid};

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_gate
    urpf_clock_gate u_gate (
      .clk    (clk),
      .en     (stage_en[k]),
      .test_en(scan_en),
      .gclk   (stage_clk[k])
    );
  end

  // Token record, held for the whole walk since tokens come at most once in 32 cycles
  logic        token_clk;
  logic        tok_write_q;
  logic [2:0]  tok_target_q;
  logic [10:0] tok_index_q;

  urpf_clock_gate u_token_gate (
    .clk    (clk),
    .en     (tok_valid),
    .test_en(scan_en),
    .gclk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    tok_write_q <= tok_write;
    tok_target_q <= tok_target;
    tok_index_q <= tok_index;
  end

  // Lookup context, carried to the verdict
  logic [CW-1:0] route0_q;
  logic [5:0]    port0_q;

  always_ff @(posedge stage_clk[0]) begin
    route0_q <= {in_tag, in_pipe, in_index, in_mode};
    port0_q <= in_port;
  end

  for (genvar k = 1; k < 15; k++) begin : g_route
    logic [CW-1:0] route_q;

    if (k == 1) begin : g_first
      always_ff @(posedge stage_clk[k]) route_q <= route0_q;
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) route_q <= g_route[k-1].route_q;
    end
  end

  for (genvar k = 1; k < 14; k++) begin : g_port
    logic [5:0] port_q;

    if (k == 1) begin : g_first
      always_ff @(posedge stage_clk[k]) port_q <= port0_q;
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) port_q <= g_port[k-1].port_q;
    end
  end

  // Address slots, dropped once decoded
  logic [31:0] addr0_q;
  logic [20:0] addr1_q;
  logic [20:0] addr2_q;
  logic [15:0] addr3_q;
  logic [15:0] addr4_q;
  logic [10:0] addr5_q;
  logic [10:0] addr6_q;
  logic [5:0]  addr7_q;
  logic [5:0]  addr8_q;

  always_ff @(posedge stage_clk[0]) addr0_q <= in_addr;
  always_ff @(posedge stage_clk[1]) addr1_q <= addr0_q[20:0];
  always_ff @(posedge stage_clk[2]) addr2_q <= addr1_q;
  always_ff @(posedge stage_clk[3]) addr3_q <= addr2_q[15:0];
  always_ff @(posedge stage_clk[4]) addr4_q <= addr3_q;
  always_ff @(posedge stage_clk[5]) addr5_q <= addr4_q[10:0];
  always_ff @(posedge stage_clk[6]) addr6_q <= addr5_q;
  always_ff @(posedge stage_clk[7]) addr7_q <= addr6_q[5:0];
  always_ff @(posedge stage_clk[8]) addr8_q <= addr7_q;

  // Token at each macro
  logic token_root;
  logic token_l1;
  logic token_l2;
  logic token_l3;
  logic token_l4;
  logic token_result;
  logic token_bitmap;

  assign token_root = token_q[0] & (tok_target_q == TARGET_ROOT);
  assign token_l1 = token_q[2] & (tok_target_q == TARGET_L1);
  assign token_l2 = token_q[4] & (tok_target_q == TARGET_L2);
  assign token_l3 = token_q[6] & (tok_target_q == TARGET_L3);
  assign token_l4 = token_q[8] & (tok_target_q == TARGET_L4);
  assign token_result = token_q[10] & (tok_target_q == TARGET_RESULT);
  assign token_bitmap = token_q[12] & (tok_target_q == TARGET_BITMAP);

  // Root
  logic [38:0] root_rdata;
  logic [7:0]  root_pointer_q;
  logic [10:0] root_leaf_q;
  logic        root_child_q;
  logic        active3_q;
  logic [10:0] best3_q;

  urpf_sram_root u_root_ram (
    .clk  (clk),
    .ce   (lookup_q[0] | token_root),
    .we   (token_root & tok_write_q),
    .addr (token_q[0] ? tok_index_q : addr0_q[31:21]),
    .wdata(wdata[38:0]),
    .rdata(root_rdata)
  );

  always_ff @(posedge stage_clk[2]) begin
    root_pointer_q <= root_rdata[7:0];
    root_leaf_q <= root_rdata[18:8];
    root_child_q <= root_rdata[19];
  end

  always_ff @(posedge stage_clk[3]) begin
    active3_q <= root_child_q;
    best3_q <= root_leaf_q;
  end

  // L1
  logic [127:0] l1_rdata;
  logic         l1_next_ce;
  logic [7:0]   l1_next_addr;
  logic         l1_active;
  logic [10:0]  l1_best;

  urpf_sram_node u_l1_ram (
    .clk  (clk),
    .ce   ((lookup_q[2] & root_child_q) | token_l1),
    .we   (token_l1 & tok_write_q),
    .addr (token_q[2] ? tok_index_q[7:0] : root_pointer_q),
    .wdata(wdata),
    .rdata(l1_rdata)
  );

  urpf_node_stage #(
    .STRIDE   (5),
    .HAS_CHILD(1)
  ) u_l1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .slot_valid(lookup_q[2]),
    .slot      (addr2_q[20:16]),
    .read_valid(lookup_q[3]),
    .in_active (active3_q),
    .in_best   (best3_q),
    .rdata     (l1_rdata[82:0]),
    .add_valid (lookup_q[4]),
    .next_ce   (l1_next_ce),
    .next_addr (l1_next_addr),
    .out_active(l1_active),
    .out_best  (l1_best)
  );

  // L2
  logic [127:0] l2_rdata;
  logic         l2_next_ce;
  logic [7:0]   l2_next_addr;
  logic         l2_active;
  logic [10:0]  l2_best;

  urpf_sram_node u_l2_ram (
    .clk  (clk),
    .ce   (l1_next_ce | token_l2),
    .we   (token_l2 & tok_write_q),
    .addr (token_q[4] ? tok_index_q[7:0] : l1_next_addr),
    .wdata(wdata),
    .rdata(l2_rdata)
  );

  urpf_node_stage #(
    .STRIDE   (5),
    .HAS_CHILD(1)
  ) u_l2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .slot_valid(lookup_q[4]),
    .slot      (addr4_q[15:11]),
    .read_valid(lookup_q[5]),
    .in_active (l1_active),
    .in_best   (l1_best),
    .rdata     (l2_rdata[82:0]),
    .add_valid (lookup_q[6]),
    .next_ce   (l2_next_ce),
    .next_addr (l2_next_addr),
    .out_active(l2_active),
    .out_best  (l2_best)
  );

  // L3
  logic [127:0] l3_rdata;
  logic         l3_next_ce;
  logic [7:0]   l3_next_addr;
  logic         l3_active;
  logic [10:0]  l3_best;

  urpf_sram_node u_l3_ram (
    .clk  (clk),
    .ce   (l2_next_ce | token_l3),
    .we   (token_l3 & tok_write_q),
    .addr (token_q[6] ? tok_index_q[7:0] : l2_next_addr),
    .wdata(wdata),
    .rdata(l3_rdata)
  );

  urpf_node_stage #(
    .STRIDE   (5),
    .HAS_CHILD(1)
  ) u_l3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .slot_valid(lookup_q[6]),
    .slot      (addr6_q[10:6]),
    .read_valid(lookup_q[7]),
    .in_active (l2_active),
    .in_best   (l2_best),
    .rdata     (l3_rdata[82:0]),
    .add_valid (lookup_q[8]),
    .next_ce   (l3_next_ce),
    .next_addr (l3_next_addr),
    .out_active(l3_active),
    .out_best  (l3_best)
  );

  // L4, which addresses the result memory
  logic [127:0] l4_rdata;
  logic         result_ce;
  logic [7:0]   result_addr;
  logic         l4_active;
  logic [10:0]  l4_best;

  urpf_sram_node u_l4_ram (
    .clk  (clk),
    .ce   (l3_next_ce | token_l4),
    .we   (token_l4 & tok_write_q),
    .addr (token_q[8] ? tok_index_q[7:0] : l3_next_addr),
    .wdata(wdata),
    .rdata(l4_rdata)
  );

  urpf_node_stage #(
    .STRIDE   (6),
    .HAS_CHILD(0)
  ) u_l4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .slot_valid(lookup_q[8]),
    .slot      (addr8_q),
    .read_valid(lookup_q[9]),
    .in_active (l3_active),
    .in_best   (l3_best),
    .rdata     (l4_rdata[74:0]),
    .add_valid (lookup_q[10]),
    .next_ce   (result_ce),
    .next_addr (result_addr),
    .out_active(l4_active),
    .out_best  (l4_best)
  );

  // The walk ends at L4, so only the leaf's byte offset is used from here on
  logic unused_l4;

  assign unused_l4 = ^{l4_active, l4_best[10:3]};

  // Result
  logic [63:0] result_rdata;
  logic [7:0]  result_q;
  logic        hit13_q;
  logic        hit14_q;
  logic        port_bit_q;

  urpf_sram_result u_result_ram (
    .clk  (clk),
    .ce   (result_ce | token_result),
    .we   (token_result & tok_write_q),
    .addr (token_q[10] ? tok_index_q[7:0] : result_addr),
    .wdata(wdata[63:0]),
    .rdata(result_rdata)
  );

  always_ff @(posedge stage_clk[12]) begin
    result_q <= result_rdata[8*l4_best[2:0] +: 8];
  end

  // Bitmap
  logic [63:0] bitmap_rdata;

  urpf_sram_bitmap u_bitmap_ram (
    .clk  (clk),
    .ce   (lookup_q[12] | token_bitmap),
    .we   (token_bitmap & tok_write_q),
    .addr (token_q[12] ? tok_index_q[6:0] : result_q[6:0]),
    .wdata(wdata[63:0]),
    .rdata(bitmap_rdata)
  );

  always_ff @(posedge stage_clk[13]) begin
    hit13_q <= result_q[7];
  end

  always_ff @(posedge stage_clk[14]) begin
    hit14_q <= hit13_q;
    port_bit_q <= bitmap_rdata[g_port[13].port_q];
  end

  // Verdict
  logic [1:0] mode14;

  assign mode14 = g_route[14].route_q[1:0];

  always_ff @(posedge stage_clk[15]) begin
    out_tag <= g_route[14].route_q[CW-1 -: 8];
    out_pipe <= g_route[14].route_q[CW-9 -: 2];
    out_index <= g_route[14].route_q[2 +: IW];
    out_hit <= hit14_q;
    out_pass <= (mode14 == MODE_NONE) | (hit14_q & ((mode14 == MODE_LOOSE) | port_bit_q));
  end

  assign out_valid = lookup_q[15];

  // Readback, the cycle after the read token's access
  logic         rb_load;
  logic         rb_clk;
  logic [127:0] rb_word;

  assign rb_load = !tok_write_q & ((token_q[1] & (tok_target_q == TARGET_ROOT)) |
                                   (token_q[3] & (tok_target_q == TARGET_L1)) |
                                   (token_q[5] & (tok_target_q == TARGET_L2)) |
                                   (token_q[7] & (tok_target_q == TARGET_L3)) |
                                   (token_q[9] & (tok_target_q == TARGET_L4)) |
                                   (token_q[11] & (tok_target_q == TARGET_RESULT)) |
                                   (token_q[13] & (tok_target_q == TARGET_BITMAP)));

  always_comb begin
    case (tok_target_q)
      TARGET_ROOT: rb_word = 128'(root_rdata);
      TARGET_L1: rb_word = l1_rdata;
      TARGET_L2: rb_word = l2_rdata;
      TARGET_L3: rb_word = l3_rdata;
      TARGET_L4: rb_word = l4_rdata;
      TARGET_RESULT: rb_word = 128'(result_rdata);
      default: rb_word = 128'(bitmap_rdata);
    endcase
  end

  urpf_clock_gate u_rb_gate (
    .clk    (clk),
    .en     (rb_load),
    .test_en(scan_en),
    .gclk   (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    rb_data <= rb_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= rb_load;
    end
  end

  // Tokens enter only in the reserved cycle, alone and at least 32 cycles apart
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && tok_valid))
        else $error("lookup and token entered the lane together");
      assert (!(tok_valid && (token_q != '0)))
        else $error("token entered while another was in the lane");
    end
  end

endmodule
