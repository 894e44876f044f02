// Response window of one pipe.
// Every request takes the entry named by the accept counter in its acceptance cycle, and its verdict
// lands there whenever its lane finishes. The emit counter runs LATENCY-1 entries behind, so the output
// register loads an entry exactly LATENCY-1 cycles after its acceptance and the response leaves in the
// next cycle, whatever the wait in the queue was.
module urpf_window
  import urpf_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int IW = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_next,
  input  logic          scan_en,

  input  logic          accept,
  output logic [IW-1:0] accept_index,

  input  logic          wa_valid,
  input  logic [IW-1:0] wa_index,
  input  logic [7:0]    wa_tag,
  input  logic          wa_pass,
  input  logic          wa_hit,

  input  logic          wb_valid,
  input  logic [IW-1:0] wb_index,
  input  logic [7:0]    wb_tag,
  input  logic          wb_pass,
  input  logic          wb_hit,

  output logic          rsp_valid,
  output logic [7:0]    rsp_tag,
  output logic          rsp_pass,
  output logic          rsp_hit
);

  localparam logic [IW-1:0] LAST_INDEX = IW'(DEPTH - 1);
  localparam logic [IW-1:0] EMIT_START = IW'(DEPTH - (LATENCY - 1));

  logic [IW-1:0] accept_count_q;
  logic [IW-1:0] emit_count_q;

  logic [DEPTH-1:0] entry_accepted_q;
  logic [DEPTH-1:0] entry_arrived_q;
  logic [7:0]       entry_tag [DEPTH];
  logic [DEPTH-1:0] entry_pass;
  logic [DEPTH-1:0] entry_hit;

  logic          emit_accepted;
  logic          rsp_valid_q;
  logic [7:0]    rsp_tag_q;
  logic          rsp_pass_q;
  logic          rsp_hit_q;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_count_q <= '0;
      emit_count_q <= EMIT_START;
    end else begin
      accept_count_q <= (accept_count_q == LAST_INDEX) ? '0 : accept_count_q + 1'b1;
      emit_count_q <= (emit_count_q == LAST_INDEX) ? '0 : emit_count_q + 1'b1;
    end
  end

  assign accept_index = accept_count_q;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic accept_here;
    logic emit_here;
    logic write_a_here;
    logic write_b_here;
    logic data_clk;
    logic [7:0] tag_q;
    logic pass_q;
    logic hit_q;

    assign accept_here = accept & (accept_count_q == IW'(i));
    assign emit_here = (emit_count_q == IW'(i));
    assign write_a_here = wa_valid & (wa_index == IW'(i));
    assign write_b_here = wb_valid & (wb_index == IW'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_accepted_q[i] <= 1'b0;
      end else if (accept_here) begin
        entry_accepted_q[i] <= 1'b1;
      end else if (emit_here) begin
        entry_accepted_q[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accept_here) begin
        entry_arrived_q[i] <= 1'b0;
      end else if (write_a_here || write_b_here) begin
        entry_arrived_q[i] <= 1'b1;
      end
    end

    // Verdict data, clocked only when written
    urpf_clock_gate u_gate (
      .clk    (clk),
      .en     (write_a_here | write_b_here),
      .test_en(scan_en),
      .gclk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (write_a_here) begin
        tag_q <= wa_tag;
        pass_q <= wa_pass;
        hit_q <= wa_hit;
      end else begin
        tag_q <= wb_tag;
        pass_q <= wb_pass;
        hit_q <= wb_hit;
      end
    end

    assign entry_tag[i] = tag_q;
    assign entry_pass[i] = pass_q;
    assign entry_hit[i] = hit_q;
  end

  // Output register
  // It looks one cycle ahead like the ready register, so rsp_valid is low in every cycle of core reset.
  assign emit_accepted = entry_accepted_q[emit_count_q];

  always_ff @(posedge clk) begin
    if (rst || rst_next || !emit_accepted) begin
      rsp_valid_q <= 1'b0;
      rsp_tag_q <= '0;
      rsp_pass_q <= 1'b0;
      rsp_hit_q <= 1'b0;
    end else begin
      rsp_valid_q <= 1'b1;
      rsp_tag_q <= entry_tag[emit_count_q];
      rsp_pass_q <= entry_pass[emit_count_q];
      rsp_hit_q <= entry_hit[emit_count_q];
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_tag = rsp_tag_q;
  assign rsp_pass = rsp_pass_q;
  assign rsp_hit = rsp_hit_q;

  // Verdict in place before the response leaves
  // An unknown rst, before the reset synchronizer has filled, turns the checks off as reset does.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) emit_accepted |-> entry_arrived_q[emit_count_q])
    else $error("window: entry %0d emitted before its verdict arrived", emit_count_q);

  // One verdict per cycle, only into an entry that waits for it
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wa_valid && wb_valid))
    else $error("window: both lanes answer in one cycle");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   wa_valid |-> entry_accepted_q[wa_index] && !entry_arrived_q[wa_index])
    else $error("window: lane 0 verdict for entry %0d, which does not wait for one", wa_index);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   wb_valid |-> entry_accepted_q[wb_index] && !entry_arrived_q[wb_index])
    else $error("window: lane 1 verdict for entry %0d, which does not wait for one", wb_index);

endmodule
