// Core side of the table update engine. A command from the APB side is copied into the command register one
// cycle after its synchronized request is seen, then issued as tokens, one per reserved cycle, that both lanes
// carry to the target memory. The acknowledge rises 16 cycles after the last token has entered the lanes, once
// every write has landed and a read word has been captured. A core reset raises the event level, which stays
// up until the APB side has acknowledged it.
module urpf_update_core
  import urpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         apb_req,
  input  logic         apb_event_ack,
  input  logic [1:0]   cmd_op,
  input  logic [2:0]   cmd_target,
  input  logic         cmd_lane,
  input  logic [10:0]  cmd_index,
  input  logic [10:0]  cmd_last,
  input  logic [127:0] cmd_data,

  output logic         core_ack,
  output logic         core_event,
  output logic         core_busy,
  output logic [127:0] core_rdata,

  output logic         reserved,
  output logic         tok_valid,
  output logic         tok_write,
  output logic [2:0]   tok_target,
  output logic [10:0]  tok_index,
  output logic [127:0] wdata,

  input  logic         rb0_valid,
  input  logic [127:0] rb0_data,
  input  logic         rb1_valid,
  input  logic [127:0] rb1_data
);

  // Handshake synchronizers
  logic sync_req;
  logic sync_event_ack;

  urpf_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (apb_req),
    .q  (sync_req)
  );

  urpf_sync #(
    .WIDTH(1)
  ) u_event_ack_sync (
    .clk(clk),
    .d  (apb_event_ack),
    .q  (sync_event_ack)
  );

  // Slot counter and reserved cycle
  logic [SLOT_WIDTH-1:0] slot_q;
  logic                  reserved_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q     <= '0;
      reserved_q <= 1'b0;
    end else begin
      slot_q     <= slot_q + 1'b1;
      reserved_q <= (slot_q == RESERVED_SLOT - 1'b1);
    end
  end

  assign reserved = reserved_q;

  // Command take
  logic armed_q;
  logic active_q;
  logic aged_q;
  logic ack_q;
  logic event_pending_q;
  logic take;
  logic finish;

  assign take   = sync_req && armed_q && !active_q && !ack_q && !event_pending_q;
  assign finish = ack_q && !sync_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
    end else if (!sync_req) begin
      armed_q <= 1'b1;
    end else if (take) begin
      armed_q <= 1'b0;
    end
  end

  // Command register
  logic         load_gclk;
  logic [1:0]   op_q;
  logic [2:0]   target_q;
  logic         lane_q;
  logic [10:0]  last_q;
  logic [127:0] data_q;

  urpf_clock_gate u_command_gate (
    .clk    (clk),
    .en     (take || rst),
    .test_en(scan_en),
    .gclk   (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    if (rst) begin
      op_q     <= '0;
      target_q <= '0;
      lane_q   <= 1'b0;
      last_q   <= '0;
    end else begin
      op_q     <= cmd_op;
      target_q <= cmd_target;
      lane_q   <= cmd_lane;
      last_q   <= (cmd_op == OP_FILL) ? cmd_last : cmd_index;
    end
  end

  // The write-data bus has no reset because no macro writes it before a command has loaded it.
  always_ff @(posedge load_gclk) begin
    data_q <= cmd_data;
  end

  assign wdata      = data_q;
  assign tok_write  = (op_q != OP_READ);
  assign tok_target = target_q;

  // Active command
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      aged_q   <= 1'b0;
    end else if (take) begin
      active_q <= 1'b1;
      aged_q   <= 1'b0;
    end else if (finish) begin
      active_q <= 1'b0;
      aged_q   <= 1'b0;
    end else begin
      aged_q   <= active_q;
    end
  end

  assign core_busy = active_q;

  // Tokens
  // A token is only launched from a command register at least two cycles old, which gives the write-data bus
  // its two-cycle path to the macros.
  logic        pending_q;
  logic [10:0] next_index_q;
  logic        tok_valid_q;
  logic        last_entry;

  assign last_entry = tok_valid_q && (next_index_q == last_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid_q <= 1'b0;
    end else begin
      tok_valid_q <= (slot_q == RESERVED_SLOT - 1'b1) && aged_q && pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q    <= 1'b0;
      next_index_q <= '0;
    end else if (take) begin
      pending_q    <= 1'b1;
      next_index_q <= cmd_index;
    end else if (last_entry) begin
      pending_q    <= 1'b0;
    end else if (tok_valid_q) begin
      next_index_q <= next_index_q + 1'b1;
    end
  end

  assign tok_valid = tok_valid_q;
  assign tok_index = next_index_q;

  // Readback capture
  logic         rb_valid;
  logic [127:0] rb_data;
  logic [127:0] rb_mask;
  logic         capture;
  logic         captured_q;
  logic         rdata_gclk;

  assign rb_valid = lane_q ? rb1_valid : rb0_valid;
  assign rb_data  = lane_q ? rb1_data : rb0_data;

  always_comb begin
    case (target_q)
      TARGET_ROOT:   rb_mask = {{(128 - ROOT_WIDTH){1'b0}}, {ROOT_WIDTH{1'b1}}};
      TARGET_RESULT: rb_mask = {{(128 - RESULT_WIDTH){1'b0}}, {RESULT_WIDTH{1'b1}}};
      TARGET_BITMAP: rb_mask = {{(128 - BITMAP_WIDTH){1'b0}}, {BITMAP_WIDTH{1'b1}}};
      default:       rb_mask = '1;
    endcase
  end

  assign capture = active_q && (op_q == OP_READ) && !pending_q && !captured_q && rb_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_q <= 1'b0;
    end else if (take) begin
      captured_q <= 1'b0;
    end else if (capture) begin
      captured_q <= 1'b1;
    end
  end

  urpf_clock_gate u_readback_gate (
    .clk    (clk),
    .en     (capture),
    .test_en(scan_en),
    .gclk   (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    core_rdata <= rb_data & rb_mask;
  end

  // Drain and acknowledge
  logic       draining_q;
  logic [3:0] drain_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining_q    <= 1'b0;
      drain_count_q <= '0;
      ack_q         <= 1'b0;
    end else if (last_entry) begin
      draining_q    <= 1'b1;
      drain_count_q <= '0;
    end else if (draining_q) begin
      if (drain_count_q != 4'd15) begin
        drain_count_q <= drain_count_q + 1'b1;
      end else if ((op_q != OP_READ) || captured_q) begin
        draining_q <= 1'b0;
        ack_q      <= 1'b1;
      end
    end else if (finish) begin
      ack_q <= 1'b0;
    end
  end

  assign core_ack = ack_q;

  // Core-reset event
  // The level is only raised while the APB acknowledge reads low, and ack_seen_low survives a core reset. A
  // reset that lands while the acknowledge of the previous event is still high would otherwise leave both sides
  // waiting on each other.
  logic ack_seen_low_q;
  logic event_q;
  logic event_done;
  logic event_pending_next;
  logic ack_seen_low_next;

  assign event_done         = event_q && sync_event_ack && !rst;
  assign event_pending_next = rst || (event_pending_q && !event_done);
  assign ack_seen_low_next  = !sync_event_ack || (ack_seen_low_q && !event_done);

  always_ff @(posedge clk) begin
    event_pending_q <= event_pending_next;
    ack_seen_low_q  <= ack_seen_low_next;
    event_q         <= event_pending_next && ack_seen_low_next;
  end

  assign core_event = event_q;

  // Write-data window checks
  assert property (@(posedge clk) disable iff (rst)
    (tok_valid_q && tok_write) |-> !take && !$past(take) && !$past(take, 2))
    else $error("write token enters within two cycles of a command load");

  assert property (@(posedge clk) disable iff (rst)
    take |-> !active_q)
    else $error("command register loads while a command is active");

  assert property (@(posedge clk) disable iff (rst)
    tok_valid_q |-> reserved_q)
    else $error("token outside the reserved cycle");

endmodule
