// Four-state run from an unknown start: both resets, idle APB, then a STATUS read and a COMMAND write
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int IDLE_APB_CYCLES = 20;
  localparam int TAIL_APB_CYCLES = 20;
  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic [3:0] req_valid = '0;
  logic [3:0] req_ready;
  logic [3:0] rsp_valid;
  logic [7:0] rsp_tag [4];
  logic [3:0] rsp_pass;
  logic [3:0] rsp_hit;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(APB_HALF_NS) apb_clk = !apb_clk;

  cetus_urpf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .req0_valid (req_valid[0]),
    .req0_ready (req_ready[0]),
    .req0_addr  ('0),
    .req0_port  ('0),
    .req0_mode  ('0),
    .req0_tag   ('0),
    .rsp0_valid (rsp_valid[0]),
    .rsp0_tag   (rsp_tag[0]),
    .rsp0_pass  (rsp_pass[0]),
    .rsp0_hit   (rsp_hit[0]),
    .req1_valid (req_valid[1]),
    .req1_ready (req_ready[1]),
    .req1_addr  ('0),
    .req1_port  ('0),
    .req1_mode  ('0),
    .req1_tag   ('0),
    .rsp1_valid (rsp_valid[1]),
    .rsp1_tag   (rsp_tag[1]),
    .rsp1_pass  (rsp_pass[1]),
    .rsp1_hit   (rsp_hit[1]),
    .req2_valid (req_valid[2]),
    .req2_ready (req_ready[2]),
    .req2_addr  ('0),
    .req2_port  ('0),
    .req2_mode  ('0),
    .req2_tag   ('0),
    .rsp2_valid (rsp_valid[2]),
    .rsp2_tag   (rsp_tag[2]),
    .rsp2_pass  (rsp_pass[2]),
    .rsp2_hit   (rsp_hit[2]),
    .req3_valid (req_valid[3]),
    .req3_ready (req_ready[3]),
    .req3_addr  ('0),
    .req3_port  ('0),
    .req3_mode  ('0),
    .req3_tag   ('0),
    .rsp3_valid (rsp_valid[3]),
    .rsp3_tag   (rsp_tag[3]),
    .rsp3_pass  (rsp_pass[3]),
    .rsp3_hit   (rsp_hit[3]),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Outputs are judged once each reset has reached its third register
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  int core_cycles = 0;
  int core_released = 0;
  int apb_cycles = 0;
  int unknown = 0;

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_cycles++;
      if (core_rst_n) begin
        core_released++;
      end
      if ($isunknown({req_ready, rsp_valid})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("RESETX unknown core cycle %0d req_ready %b rsp_valid %b", core_cycles, req_ready, rsp_valid);
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_watch) begin
      apb_cycles++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("RESETX unknown apb cycle %0d pready %b pslverr %b", apb_cycles, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // One APB transfer, driven on the falling edge; returns what the access phase showed
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic slverr, output logic ready);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #(APB_HALF_NS - 0.5);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    ready = apb_pready;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  logic [31:0] rdata;
  logic        slverr;
  logic        ready;

  initial begin
    repeat (3) @(negedge apb_clk);
    core_watch = 1'b1;
    apb_watch = 1'b1;
    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (IDLE_APB_CYCLES) @(negedge apb_clk);

    transfer(1'b0, STATUS, '0, rdata, slverr, ready);
    $display("RESETX status prdata %h pslverr %b pready %b", rdata, slverr, ready);
    if ($isunknown({rdata, slverr, ready})) begin
      unknown++;
    end

    // A write of DATA0 into root entry 0
    transfer(1'b1, COMMAND, 32'h1, rdata, slverr, ready);
    $display("RESETX command pslverr %b pready %b", slverr, ready);
    if ($isunknown({slverr, ready})) begin
      unknown++;
    end

    repeat (TAIL_APB_CYCLES) @(negedge apb_clk);
    $display("RESETX done core_cycles %0d core_released %0d apb_cycles %0d unknown %0d", core_cycles, core_released,
             apb_cycles, unknown);
    $finish;
  end

endmodule
