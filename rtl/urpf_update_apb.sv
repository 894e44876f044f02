// APB side of the table update engine. Software stages a command in TARGET, INDEX, LAST and DATA0..3, then
// writes COMMAND, which raises the request to the core side; the staging registers are frozen while busy, so
// the core can copy them safely. The request drops when the synchronized acknowledge arrives (done) or when a
// core-reset event is seen first (aborted). Every transfer completes in its first access cycle.
module urpf_update_apb
  import urpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         apb_req,
  output logic         apb_event_ack,
  output logic [1:0]   cmd_op,
  output logic [2:0]   cmd_target,
  output logic         cmd_lane,
  output logic [10:0]  cmd_index,
  output logic [10:0]  cmd_last,
  output logic [127:0] cmd_data,

  input  logic         core_ack,
  input  logic         core_event,
  input  logic         core_busy,
  input  logic [127:0] core_rdata
);

  // Core-side synchronizers
  logic sync_ack;
  logic sync_event;
  logic sync_core_busy;

  urpf_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (core_ack),
    .q  (sync_ack)
  );

  urpf_sync #(
    .WIDTH(1)
  ) u_event_sync (
    .clk(clk),
    .d  (core_event),
    .q  (sync_event)
  );

  urpf_sync #(
    .WIDTH(1)
  ) u_core_busy_sync (
    .clk(clk),
    .d  (core_busy),
    .q  (sync_core_busy)
  );

  // Ready
  logic pready_q;

  always_ff @(posedge clk) begin
    pready_q <= !rst_next;
  end

  assign apb_pready = pready_q;

  // Access decode
  logic       access;
  logic       write;
  logic       read;
  logic [9:0] word;
  logic       sel_status;
  logic       sel_command;
  logic       sel_target;
  logic       sel_index;
  logic       sel_last;
  logic       sel_data;
  logic       sel_read;
  logic       sel_stage;
  logic       mapped;

  assign access = apb_psel && apb_penable && pready_q;
  assign write  = access && apb_pwrite;
  assign read   = access && !apb_pwrite;
  assign word   = apb_paddr[11:2];

  assign sel_status  = (word == 10'h000);
  assign sel_command = (word == 10'h001);
  assign sel_target  = (word == 10'h002);
  assign sel_index   = (word == 10'h003);
  assign sel_last    = (word == 10'h004);
  assign sel_data    = (word[9:2] == 8'h02);
  assign sel_read    = (word[9:2] == 8'h03);
  assign sel_stage   = sel_target || sel_index || sel_last || sel_data;
  assign mapped      = sel_status || sel_command || sel_stage || sel_read;

  // Byte offset bits are ignored
  logic unused_paddr;

  assign unused_paddr = ^apb_paddr[1:0];

  // Handshake state
  logic req_q;
  logic event_ack_q;
  logic busy;

  assign busy = req_q || sync_ack || sync_core_busy || sync_event || event_ack_q;

  // Staging registers
  logic [2:0]   target_q;
  logic         lane_q;
  logic [10:0]  index_q;
  logic [10:0]  last_q;
  logic [127:0] data_q;
  logic         target_gclk;
  logic         index_gclk;
  logic         last_gclk;
  logic [3:0]   data_gclk;
  logic         stage_write;

  assign stage_write = write && sel_stage && !busy;

  urpf_clock_gate u_target_gate (
    .clk    (clk),
    .en     ((stage_write && sel_target) || rst),
    .test_en(scan_en),
    .gclk   (target_gclk)
  );

  urpf_clock_gate u_index_gate (
    .clk    (clk),
    .en     ((stage_write && sel_index) || rst),
    .test_en(scan_en),
    .gclk   (index_gclk)
  );

  urpf_clock_gate u_last_gate (
    .clk    (clk),
    .en     ((stage_write && sel_last) || rst),
    .test_en(scan_en),
    .gclk   (last_gclk)
  );

  always_ff @(posedge target_gclk) begin
    if (rst) begin
      target_q <= '0;
      lane_q   <= 1'b0;
    end else begin
      if (apb_pstrb[0]) begin
        target_q <= apb_pwdata[2:0];
      end
      if (apb_pstrb[1]) begin
        lane_q <= apb_pwdata[8];
      end
    end
  end

  always_ff @(posedge index_gclk) begin
    if (rst) begin
      index_q <= '0;
    end else begin
      if (apb_pstrb[0]) begin
        index_q[7:0] <= apb_pwdata[7:0];
      end
      if (apb_pstrb[1]) begin
        index_q[10:8] <= apb_pwdata[10:8];
      end
    end
  end

  always_ff @(posedge last_gclk) begin
    if (rst) begin
      last_q <= '0;
    end else begin
      if (apb_pstrb[0]) begin
        last_q[7:0] <= apb_pwdata[7:0];
      end
      if (apb_pstrb[1]) begin
        last_q[10:8] <= apb_pwdata[10:8];
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_data
    logic [31:0] word_q;

    urpf_clock_gate u_data_gate (
      .clk    (clk),
      .en     ((stage_write && sel_data && (word[1:0] == w)) || rst),
      .test_en(scan_en),
      .gclk   (data_gclk[w])
    );

    always_ff @(posedge data_gclk[w]) begin
      for (int b = 0; b < 4; b++) begin
        if (rst) begin
          word_q[8*b +: 8] <= '0;
        end else if (apb_pstrb[b]) begin
          word_q[8*b +: 8] <= apb_pwdata[8*b +: 8];
        end
      end
    end

    assign data_q[32*w +: 32] = word_q;
  end

  // Command checks
  logic [10:0] index_limit;
  logic        index_ok;
  logic        last_ok;
  logic [1:0]  write_op;
  logic        command_ok;
  logic        command_start;

  always_comb begin
    case (target_q)
      TARGET_ROOT:   index_limit = 11'(ROOT_DEPTH - 1);
      TARGET_BITMAP: index_limit = 11'(BITMAP_DEPTH - 1);
      default:       index_limit = 11'(NODE_DEPTH - 1);
    endcase
  end

  assign write_op = apb_pwdata[1:0];
  assign index_ok = (index_q <= index_limit);
  assign last_ok  = (last_q <= index_limit) && (last_q >= index_q);

  assign command_ok = !busy && apb_pstrb[0] && (write_op != 2'd0) && (target_q != TARGET_BAD) && index_ok &&
                      ((write_op != OP_FILL) || last_ok);

  assign command_start = write && sel_command && command_ok;

  // Error response
  logic refused;

  assign refused = !mapped ||
                   (apb_pwrite && sel_read) ||
                   (apb_pwrite && sel_stage && busy) ||
                   (apb_pwrite && sel_command && !command_ok);

  assign apb_pslverr = access && refused;

  // Command handshake and status
  logic       done_q;
  logic       aborted_q;
  logic       core_reset_q;
  logic [1:0] op_q;
  logic       event_seen;
  logic       finished;
  logic       status_clear;

  assign event_seen   = sync_event && !event_ack_q;
  assign finished     = req_q && sync_ack;
  assign status_clear = write && sel_status && apb_pstrb[0] && apb_pwdata[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q     <= 1'b0;
      done_q    <= 1'b0;
      aborted_q <= 1'b0;
      op_q      <= '0;
    end else if (command_start) begin
      req_q     <= 1'b1;
      done_q    <= 1'b0;
      aborted_q <= 1'b0;
      op_q      <= write_op;
    end else if (finished) begin
      req_q     <= 1'b0;
      done_q    <= 1'b1;
    end else if (req_q && event_seen) begin
      req_q     <= 1'b0;
      aborted_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_ack_q  <= 1'b0;
      core_reset_q <= 1'b1;
    end else begin
      if (event_seen) begin
        event_ack_q <= 1'b1;
      end else if (!sync_event) begin
        event_ack_q <= 1'b0;
      end
      if (event_seen) begin
        core_reset_q <= 1'b1;
      end else if (status_clear) begin
        core_reset_q <= 1'b0;
      end
    end
  end

  assign apb_req       = req_q;
  assign apb_event_ack = event_ack_q;

  // Read words, loaded under the synchronized acknowledge
  logic         read_load;
  logic         read_gclk;
  logic [127:0] read_q;

  assign read_load = finished && (op_q == OP_READ);

  urpf_clock_gate u_read_gate (
    .clk    (clk),
    .en     (read_load || rst),
    .test_en(scan_en),
    .gclk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= core_rdata;
    end
  end

  // Payload to the core side
  assign cmd_op     = op_q;
  assign cmd_target = target_q;
  assign cmd_lane   = lane_q;
  assign cmd_index  = index_q;
  assign cmd_last   = last_q;
  assign cmd_data   = data_q;

  // Read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (sel_status) begin
      read_word[0] = busy;
      read_word[1] = done_q;
      read_word[2] = aborted_q;
      read_word[3] = core_reset_q;
    end
    if (sel_command) begin
      read_word[1:0] = op_q;
    end
    if (sel_target) begin
      read_word[2:0] = target_q;
      read_word[8]   = lane_q;
    end
    if (sel_index) begin
      read_word[10:0] = index_q;
    end
    if (sel_last) begin
      read_word[10:0] = last_q;
    end
    if (sel_data) begin
      read_word = data_q[32*word[1:0] +: 32];
    end
    if (sel_read) begin
      read_word = read_q[32*word[1:0] +: 32];
    end
  end

  assign apb_prdata = read ? read_word : '0;

endmodule
