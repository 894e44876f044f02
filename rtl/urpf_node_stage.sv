// One node level of a walk lane, taking two cycles per lookup.
// In the read cycle the node word arrives from the macro, the child and leaf bitmaps are masked below the slot
// with a thermometer decoded one cycle earlier, and the ones of each half are counted. In the add cycle the
// child base plus both half counts drives the next level's macro address straight into the pins, and the leaf
// base plus its half counts replaces the best leaf when the slot's leaf bit is set. L4 has no children and
// addresses the result memory with the best leaf instead.
module urpf_node_stage #(
  parameter int STRIDE    = 5,
  parameter int HAS_CHILD = 1
) (
  input  logic                                        clk,
  input  logic                                        scan_en,

  // Slot of the lookup that reaches the macro at the next edge
  input  logic                                        slot_valid,
  input  logic [STRIDE-1:0]                           slot,

  // Read cycle
  input  logic                                        read_valid,
  input  logic                                        in_active,
  input  logic [10:0]                                 in_best,
  input  logic [(HAS_CHILD != 0 ? 83 : 75)-1:0]      rdata,

  // Add cycle
  input  logic                                        add_valid,
  output logic                                        next_ce,
  output logic [7:0]                                  next_addr,

  // Walk state after this level
  output logic                                        out_active,
  output logic [10:0]                                 out_best
);

  localparam int BITS = 1 << STRIDE;
  localparam int HALF = BITS / 2;
  localparam int LEAF_LOW = HAS_CHILD != 0 ? BITS : 0;
  localparam int LEAF_BASE_LOW = HAS_CHILD != 0 ? 2 * BITS + 8 : BITS;

  logic therm_clk;
  logic carry_clk;
  logic count_clk;
  logic out_clk;

  logic [BITS-2:0] below_q;
  logic [BITS-1:0] at_q;

  logic              active_c_q;
  logic [10:0]       best_c_q;
  logic              leaf_bit_q;
  logic [STRIDE-1:0] leaf_low_q;
  logic [STRIDE-2:0] leaf_high_q;
  logic [10:0]       leaf_base_q;

  logic [BITS-1:0]   leaf_bitmap;
  logic              take_leaf;
  logic [10:0]       best_next;
  logic              active_next;

  // The two half counts are added to the base in the add cycle, which has more room than the read cycle
  function automatic logic [STRIDE-1:0] count_low(input logic [HALF-1:0] bits);
    logic [STRIDE-1:0] total;
    total = '0;
    for (int i = 0; i < HALF; i++) begin
      total = total + STRIDE'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [STRIDE-2:0] count_high(input logic [HALF-2:0] bits);
    logic [STRIDE-2:0] total;
    total = '0;
    for (int i = 0; i < HALF - 1; i++) begin
      total = total + (STRIDE-1)'(bits[i]);
    end
    return total;
  endfunction

  // Slot decode, a cycle ahead of the read
  urpf_clock_gate u_therm_gate (
    .clk    (clk),
    .en     (slot_valid),
    .test_en(scan_en),
    .gclk   (therm_clk)
  );

  always_ff @(posedge therm_clk) begin
    for (int i = 0; i < BITS - 1; i++) begin
      below_q[i] <= STRIDE'(i) < slot;
    end
    for (int i = 0; i < BITS; i++) begin
      at_q[i] <= STRIDE'(i) == slot;
    end
  end

  // Read and count
  urpf_clock_gate u_carry_gate (
    .clk    (clk),
    .en     (read_valid),
    .test_en(scan_en),
    .gclk   (carry_clk)
  );

  urpf_clock_gate u_count_gate (
    .clk    (clk),
    .en     (read_valid & in_active),
    .test_en(scan_en),
    .gclk   (count_clk)
  );

  assign leaf_bitmap = rdata[LEAF_LOW +: BITS];

  always_ff @(posedge carry_clk) begin
    active_c_q <= in_active;
    best_c_q <= in_best;
  end

  always_ff @(posedge count_clk) begin
    leaf_bit_q <= |(leaf_bitmap & at_q);
    leaf_low_q <= count_low(leaf_bitmap[HALF-1:0] & below_q[HALF-1:0]);
    leaf_high_q <= count_high(leaf_bitmap[BITS-2:HALF] & below_q[BITS-2:HALF]);
    leaf_base_q <= rdata[LEAF_BASE_LOW +: 11];
  end

  // Add and address
  assign take_leaf = active_c_q & leaf_bit_q;
  assign best_next = take_leaf ? leaf_base_q + 11'(leaf_low_q) + 11'(leaf_high_q) : best_c_q;

  if (HAS_CHILD != 0) begin : g_child
    logic              child_bit_q;
    logic [STRIDE-1:0] child_low_q;
    logic [STRIDE-2:0] child_high_q;
    logic [7:0]        child_base_q;

    always_ff @(posedge count_clk) begin
      child_bit_q <= |(rdata[BITS-1:0] & at_q);
      child_low_q <= count_low(rdata[HALF-1:0] & below_q[HALF-1:0]);
      child_high_q <= count_high(rdata[BITS-2:HALF] & below_q[BITS-2:HALF]);
      child_base_q <= rdata[2*BITS +: 8];
    end

    assign active_next = active_c_q & child_bit_q;
    assign next_ce = add_valid & active_next;
    assign next_addr = child_base_q + 8'(child_low_q) + 8'(child_high_q);
  end else begin : g_leaf_only
    assign active_next = 1'b0;
    assign next_ce = add_valid;
    assign next_addr = best_next[10:3];
  end

  urpf_clock_gate u_out_gate (
    .clk    (clk),
    .en     (add_valid),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_active <= active_next;
    out_best <= best_next;
  end

endmodule
