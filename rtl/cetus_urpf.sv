// Cetus-URPF top: four request pipes, two walk lanes, the table update engine
module cetus_urpf #(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [31:0] req0_addr,
  input  logic [5:0]  req0_port,
  input  logic [1:0]  req0_mode,
  input  logic [7:0]  req0_tag,
  output logic        rsp0_valid,
  output logic [7:0]  rsp0_tag,
  output logic        rsp0_pass,
  output logic        rsp0_hit,

  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [31:0] req1_addr,
  input  logic [5:0]  req1_port,
  input  logic [1:0]  req1_mode,
  input  logic [7:0]  req1_tag,
  output logic        rsp1_valid,
  output logic [7:0]  rsp1_tag,
  output logic        rsp1_pass,
  output logic        rsp1_hit,

  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [31:0] req2_addr,
  input  logic [5:0]  req2_port,
  input  logic [1:0]  req2_mode,
  input  logic [7:0]  req2_tag,
  output logic        rsp2_valid,
  output logic [7:0]  rsp2_tag,
  output logic        rsp2_pass,
  output logic        rsp2_hit,

  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [31:0] req3_addr,
  input  logic [5:0]  req3_port,
  input  logic [1:0]  req3_mode,
  input  logic [7:0]  req3_tag,
  output logic        rsp3_valid,
  output logic [7:0]  rsp3_tag,
  output logic        rsp3_pass,
  output logic        rsp3_hit,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int IW = $clog2(WINDOW_DEPTH);

  // Resets
  logic core_rst;
  logic core_rst_next;
  logic apb_rst;
  logic apb_rst_next;

  urpf_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .rst     (core_rst),
    .rst_next(core_rst_next)
  );

  urpf_reset_sync u_apb_reset (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .rst     (apb_rst),
    .rst_next(apb_rst_next)
  );

  // Ingress queues
  logic          accept0;
  logic [IW-1:0] accept0_index;
  logic          head0_valid;
  logic [31:0]   head0_addr;
  logic [5:0]    head0_port;
  logic [1:0]    head0_mode;
  logic [7:0]    head0_tag;
  logic [IW-1:0] head0_index;
  logic          accept1;
  logic [IW-1:0] accept1_index;
  logic          head1_valid;
  logic [31:0]   head1_addr;
  logic [5:0]    head1_port;
  logic [1:0]    head1_mode;
  logic [7:0]    head1_tag;
  logic [IW-1:0] head1_index;
  logic          accept2;
  logic [IW-1:0] accept2_index;
  logic          head2_valid;
  logic [31:0]   head2_addr;
  logic [5:0]    head2_port;
  logic [1:0]    head2_mode;
  logic [7:0]    head2_tag;
  logic [IW-1:0] head2_index;
  logic          accept3;
  logic [IW-1:0] accept3_index;
  logic          head3_valid;
  logic [31:0]   head3_addr;
  logic [5:0]    head3_port;
  logic [1:0]    head3_mode;
  logic [7:0]    head3_tag;
  logic [IW-1:0] head3_index;
  logic [3:0]    head_grant;

  urpf_ingress #(
    .IW(IW)
  ) u_ingress0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .req_valid   (req0_valid),
    .req_ready   (req0_ready),
    .req_addr    (req0_addr),
    .req_port    (req0_port),
    .req_mode    (req0_mode),
    .req_tag     (req0_tag),
    .accept_index(accept0_index),
    .accept      (accept0),
    .head_valid  (head0_valid),
    .head_addr   (head0_addr),
    .head_port   (head0_port),
    .head_mode   (head0_mode),
    .head_tag    (head0_tag),
    .head_index  (head0_index),
    .head_grant  (head_grant[0])
  );

  urpf_ingress #(
    .IW(IW)
  ) u_ingress1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .req_valid   (req1_valid),
    .req_ready   (req1_ready),
    .req_addr    (req1_addr),
    .req_port    (req1_port),
    .req_mode    (req1_mode),
    .req_tag     (req1_tag),
    .accept_index(accept1_index),
    .accept      (accept1),
    .head_valid  (head1_valid),
    .head_addr   (head1_addr),
    .head_port   (head1_port),
    .head_mode   (head1_mode),
    .head_tag    (head1_tag),
    .head_index  (head1_index),
    .head_grant  (head_grant[1])
  );

  urpf_ingress #(
    .IW(IW)
  ) u_ingress2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .req_valid   (req2_valid),
    .req_ready   (req2_ready),
    .req_addr    (req2_addr),
    .req_port    (req2_port),
    .req_mode    (req2_mode),
    .req_tag     (req2_tag),
    .accept_index(accept2_index),
    .accept      (accept2),
    .head_valid  (head2_valid),
    .head_addr   (head2_addr),
    .head_port   (head2_port),
    .head_mode   (head2_mode),
    .head_tag    (head2_tag),
    .head_index  (head2_index),
    .head_grant  (head_grant[2])
  );

  urpf_ingress #(
    .IW(IW)
  ) u_ingress3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .req_valid   (req3_valid),
    .req_ready   (req3_ready),
    .req_addr    (req3_addr),
    .req_port    (req3_port),
    .req_mode    (req3_mode),
    .req_tag     (req3_tag),
    .accept_index(accept3_index),
    .accept      (accept3),
    .head_valid  (head3_valid),
    .head_addr   (head3_addr),
    .head_port   (head3_port),
    .head_mode   (head3_mode),
    .head_tag    (head3_tag),
    .head_index  (head3_index),
    .head_grant  (head_grant[3])
  );

  // Request crossbar
  logic reserved;
  logic          lane0_in_valid;
  logic [31:0]   lane0_in_addr;
  logic [5:0]    lane0_in_port;
  logic [1:0]    lane0_in_mode;
  logic [7:0]    lane0_in_tag;
  logic [1:0]    lane0_in_pipe;
  logic [IW-1:0] lane0_in_index;
  logic          lane1_in_valid;
  logic [31:0]   lane1_in_addr;
  logic [5:0]    lane1_in_port;
  logic [1:0]    lane1_in_mode;
  logic [7:0]    lane1_in_tag;
  logic [1:0]    lane1_in_pipe;
  logic [IW-1:0] lane1_in_index;

  urpf_req_xbar #(
    .IW(IW)
  ) u_req_xbar (
    .clk        (core_clk),
    .rst        (core_rst),
    .reserved   (reserved),
    .head0_valid (head0_valid),
    .head0_addr  (head0_addr),
    .head0_port  (head0_port),
    .head0_mode  (head0_mode),
    .head0_tag   (head0_tag),
    .head0_index (head0_index),
    .head1_valid (head1_valid),
    .head1_addr  (head1_addr),
    .head1_port  (head1_port),
    .head1_mode  (head1_mode),
    .head1_tag   (head1_tag),
    .head1_index (head1_index),
    .head2_valid (head2_valid),
    .head2_addr  (head2_addr),
    .head2_port  (head2_port),
    .head2_mode  (head2_mode),
    .head2_tag   (head2_tag),
    .head2_index (head2_index),
    .head3_valid (head3_valid),
    .head3_addr  (head3_addr),
    .head3_port  (head3_port),
    .head3_mode  (head3_mode),
    .head3_tag   (head3_tag),
    .head3_index (head3_index),
    .head_grant (head_grant),
    .lane0_valid (lane0_in_valid),
    .lane0_addr  (lane0_in_addr),
    .lane0_port  (lane0_in_port),
    .lane0_mode  (lane0_in_mode),
    .lane0_tag   (lane0_in_tag),
    .lane0_pipe  (lane0_in_pipe),
    .lane0_index (lane0_in_index),
    .lane1_valid (lane1_in_valid),
    .lane1_addr  (lane1_in_addr),
    .lane1_port  (lane1_in_port),
    .lane1_mode  (lane1_in_mode),
    .lane1_tag   (lane1_in_tag),
    .lane1_pipe  (lane1_in_pipe),
    .lane1_index (lane1_in_index)
  );

  // Table tokens
  logic         tok_valid;
  logic         tok_write;
  logic [2:0]   tok_target;
  logic [10:0]  tok_index;
  logic [127:0] wdata;

  // Lanes
  logic          lane0_out_valid;
  logic [1:0]    lane0_out_pipe;
  logic [IW-1:0] lane0_out_index;
  logic [7:0]    lane0_out_tag;
  logic          lane0_out_pass;
  logic          lane0_out_hit;
  logic          rb0_valid;
  logic [127:0]  rb0_data;
  logic          lane1_out_valid;
  logic [1:0]    lane1_out_pipe;
  logic [IW-1:0] lane1_out_index;
  logic [7:0]    lane1_out_tag;
  logic          lane1_out_pass;
  logic          lane1_out_hit;
  logic          rb1_valid;
  logic [127:0]  rb1_data;

  urpf_lane #(
    .IW(IW)
  ) u_lane0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (lane0_in_valid),
    .in_addr   (lane0_in_addr),
    .in_port   (lane0_in_port),
    .in_mode   (lane0_in_mode),
    .in_tag    (lane0_in_tag),
    .in_pipe   (lane0_in_pipe),
    .in_index  (lane0_in_index),
    .tok_valid (tok_valid),
    .tok_write (tok_write),
    .tok_target(tok_target),
    .tok_index (tok_index),
    .wdata     (wdata),
    .out_valid (lane0_out_valid),
    .out_pipe  (lane0_out_pipe),
    .out_index (lane0_out_index),
    .out_tag   (lane0_out_tag),
    .out_pass  (lane0_out_pass),
    .out_hit   (lane0_out_hit),
    .rb_valid  (rb0_valid),
    .rb_data   (rb0_data)
  );

  urpf_lane #(
    .IW(IW)
  ) u_lane1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (lane1_in_valid),
    .in_addr   (lane1_in_addr),
    .in_port   (lane1_in_port),
    .in_mode   (lane1_in_mode),
    .in_tag    (lane1_in_tag),
    .in_pipe   (lane1_in_pipe),
    .in_index  (lane1_in_index),
    .tok_valid (tok_valid),
    .tok_write (tok_write),
    .tok_target(tok_target),
    .tok_index (tok_index),
    .wdata     (wdata),
    .out_valid (lane1_out_valid),
    .out_pipe  (lane1_out_pipe),
    .out_index (lane1_out_index),
    .out_tag   (lane1_out_tag),
    .out_pass  (lane1_out_pass),
    .out_hit   (lane1_out_hit),
    .rb_valid  (rb1_valid),
    .rb_data   (rb1_data)
  );

  // Response crossbar
  logic          w0a_valid;
  logic [IW-1:0] w0a_index;
  logic [7:0]    w0a_tag;
  logic          w0a_pass;
  logic          w0a_hit;
  logic          w0b_valid;
  logic [IW-1:0] w0b_index;
  logic [7:0]    w0b_tag;
  logic          w0b_pass;
  logic          w0b_hit;
  logic          w1a_valid;
  logic [IW-1:0] w1a_index;
  logic [7:0]    w1a_tag;
  logic          w1a_pass;
  logic          w1a_hit;
  logic          w1b_valid;
  logic [IW-1:0] w1b_index;
  logic [7:0]    w1b_tag;
  logic          w1b_pass;
  logic          w1b_hit;
  logic          w2a_valid;
  logic [IW-1:0] w2a_index;
  logic [7:0]    w2a_tag;
  logic          w2a_pass;
  logic          w2a_hit;
  logic          w2b_valid;
  logic [IW-1:0] w2b_index;
  logic [7:0]    w2b_tag;
  logic          w2b_pass;
  logic          w2b_hit;
  logic          w3a_valid;
  logic [IW-1:0] w3a_index;
  logic [7:0]    w3a_tag;
  logic          w3a_pass;
  logic          w3a_hit;
  logic          w3b_valid;
  logic [IW-1:0] w3b_index;
  logic [7:0]    w3b_tag;
  logic          w3b_pass;
  logic          w3b_hit;

  urpf_rsp_xbar #(
    .IW(IW)
  ) u_rsp_xbar (
    .lane0_valid(lane0_out_valid),
    .lane0_pipe (lane0_out_pipe),
    .lane0_index(lane0_out_index),
    .lane0_tag  (lane0_out_tag),
    .lane0_pass (lane0_out_pass),
    .lane0_hit  (lane0_out_hit),
    .lane1_valid(lane1_out_valid),
    .lane1_pipe (lane1_out_pipe),
    .lane1_index(lane1_out_index),
    .lane1_tag  (lane1_out_tag),
    .lane1_pass (lane1_out_pass),
    .lane1_hit  (lane1_out_hit),
    .w0a_valid  (w0a_valid),
    .w0a_index  (w0a_index),
    .w0a_tag    (w0a_tag),
    .w0a_pass   (w0a_pass),
    .w0a_hit    (w0a_hit),
    .w0b_valid  (w0b_valid),
    .w0b_index  (w0b_index),
    .w0b_tag    (w0b_tag),
    .w0b_pass   (w0b_pass),
    .w0b_hit    (w0b_hit),
    .w1a_valid  (w1a_valid),
    .w1a_index  (w1a_index),
    .w1a_tag    (w1a_tag),
    .w1a_pass   (w1a_pass),
    .w1a_hit    (w1a_hit),
    .w1b_valid  (w1b_valid),
    .w1b_index  (w1b_index),
    .w1b_tag    (w1b_tag),
    .w1b_pass   (w1b_pass),
    .w1b_hit    (w1b_hit),
    .w2a_valid  (w2a_valid),
    .w2a_index  (w2a_index),
    .w2a_tag    (w2a_tag),
    .w2a_pass   (w2a_pass),
    .w2a_hit    (w2a_hit),
    .w2b_valid  (w2b_valid),
    .w2b_index  (w2b_index),
    .w2b_tag    (w2b_tag),
    .w2b_pass   (w2b_pass),
    .w2b_hit    (w2b_hit),
    .w3a_valid  (w3a_valid),
    .w3a_index  (w3a_index),
    .w3a_tag    (w3a_tag),
    .w3a_pass   (w3a_pass),
    .w3a_hit    (w3a_hit),
    .w3b_valid  (w3b_valid),
    .w3b_index  (w3b_index),
    .w3b_tag    (w3b_tag),
    .w3b_pass   (w3b_pass),
    .w3b_hit    (w3b_hit)
  );

  // Response windows
  urpf_window #(
    .DEPTH(WINDOW_DEPTH),
    .IW   (IW)
  ) u_window0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .scan_en     (scan_en),
    .accept      (accept0),
    .accept_index(accept0_index),
    .wa_valid    (w0a_valid),
    .wa_index    (w0a_index),
    .wa_tag      (w0a_tag),
    .wa_pass     (w0a_pass),
    .wa_hit      (w0a_hit),
    .wb_valid    (w0b_valid),
    .wb_index    (w0b_index),
    .wb_tag      (w0b_tag),
    .wb_pass     (w0b_pass),
    .wb_hit      (w0b_hit),
    .rsp_valid   (rsp0_valid),
    .rsp_tag     (rsp0_tag),
    .rsp_pass    (rsp0_pass),
    .rsp_hit     (rsp0_hit)
  );

  urpf_window #(
    .DEPTH(WINDOW_DEPTH),
    .IW   (IW)
  ) u_window1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .scan_en     (scan_en),
    .accept      (accept1),
    .accept_index(accept1_index),
    .wa_valid    (w1a_valid),
    .wa_index    (w1a_index),
    .wa_tag      (w1a_tag),
    .wa_pass     (w1a_pass),
    .wa_hit      (w1a_hit),
    .wb_valid    (w1b_valid),
    .wb_index    (w1b_index),
    .wb_tag      (w1b_tag),
    .wb_pass     (w1b_pass),
    .wb_hit      (w1b_hit),
    .rsp_valid   (rsp1_valid),
    .rsp_tag     (rsp1_tag),
    .rsp_pass    (rsp1_pass),
    .rsp_hit     (rsp1_hit)
  );

  urpf_window #(
    .DEPTH(WINDOW_DEPTH),
    .IW   (IW)
  ) u_window2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .scan_en     (scan_en),
    .accept      (accept2),
    .accept_index(accept2_index),
    .wa_valid    (w2a_valid),
    .wa_index    (w2a_index),
    .wa_tag      (w2a_tag),
    .wa_pass     (w2a_pass),
    .wa_hit      (w2a_hit),
    .wb_valid    (w2b_valid),
    .wb_index    (w2b_index),
    .wb_tag      (w2b_tag),
    .wb_pass     (w2b_pass),
    .wb_hit      (w2b_hit),
    .rsp_valid   (rsp2_valid),
    .rsp_tag     (rsp2_tag),
    .rsp_pass    (rsp2_pass),
    .rsp_hit     (rsp2_hit)
  );

  urpf_window #(
    .DEPTH(WINDOW_DEPTH),
    .IW   (IW)
  ) u_window3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .scan_en     (scan_en),
    .accept      (accept3),
    .accept_index(accept3_index),
    .wa_valid    (w3a_valid),
    .wa_index    (w3a_index),
    .wa_tag      (w3a_tag),
    .wa_pass     (w3a_pass),
    .wa_hit      (w3a_hit),
    .wb_valid    (w3b_valid),
    .wb_index    (w3b_index),
    .wb_tag      (w3b_tag),
    .wb_pass     (w3b_pass),
    .wb_hit      (w3b_hit),
    .rsp_valid   (rsp3_valid),
    .rsp_tag     (rsp3_tag),
    .rsp_pass    (rsp3_pass),
    .rsp_hit     (rsp3_hit)
  );

  // Command handshake and payload
  logic         apb_req;
  logic         apb_event_ack;
  logic         core_ack;
  logic         core_event;
  logic         core_busy;
  logic [127:0] core_rdata;
  logic [1:0]   cmd_op;
  logic [2:0]   cmd_target;
  logic         cmd_lane;
  logic [10:0]  cmd_index;
  logic [10:0]  cmd_last;
  logic [127:0] cmd_data;

  urpf_update_apb u_update_apb (
    .clk          (apb_clk),
    .rst          (apb_rst),
    .rst_next     (apb_rst_next),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_req      (apb_req),
    .apb_event_ack(apb_event_ack),
    .cmd_op       (cmd_op),
    .cmd_target   (cmd_target),
    .cmd_lane     (cmd_lane),
    .cmd_index    (cmd_index),
    .cmd_last     (cmd_last),
    .cmd_data     (cmd_data),
    .core_ack     (core_ack),
    .core_event   (core_event),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata)
  );

  urpf_update_core u_update_core (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .apb_req      (apb_req),
    .apb_event_ack(apb_event_ack),
    .cmd_op       (cmd_op),
    .cmd_target   (cmd_target),
    .cmd_lane     (cmd_lane),
    .cmd_index    (cmd_index),
    .cmd_last     (cmd_last),
    .cmd_data     (cmd_data),
    .core_ack     (core_ack),
    .core_event   (core_event),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata),
    .reserved     (reserved),
    .tok_valid    (tok_valid),
    .tok_write    (tok_write),
    .tok_target   (tok_target),
    .tok_index    (tok_index),
    .wdata        (wdata),
    .rb0_valid    (rb0_valid),
    .rb0_data     (rb0_data),
    .rb1_valid    (rb1_valid),
    .rb1_data     (rb1_data)
  );

  // Scan chains are stitched after the floorplan
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
