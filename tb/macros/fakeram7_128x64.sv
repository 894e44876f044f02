// Simulation model of the fakeram7_128x64 macro: read-first, whole-word write, output held while disabled
module fakeram7_128x64 (
  output logic [63:0]   rd_out,
  input  logic [6:0]    addr_in,
  input  logic          we_in,
  input  logic [63:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [63:0]   mem [0:127];

  // Unknown write controls spoil what the write could reach
  task automatic spoil(input logic [6:0] where);
    if ($isunknown(where)) begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
    end else begin
      mem[where] <= 'x;
    end
  endtask

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown(we_in))) begin
      rd_out <= 'x;
      if (we_in || $isunknown(we_in)) begin
        spoil(addr_in);
      end
    end else if (ce_in) begin
      if (we_in && $isunknown(addr_in)) begin
        spoil(addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
