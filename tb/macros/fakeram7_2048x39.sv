// Simulation model of the fakeram7_2048x39 macro: read-first, whole-word write, output held while disabled
module fakeram7_2048x39 (
  output logic [38:0]   rd_out,
  input  logic [10:0]   addr_in,
  input  logic          we_in,
  input  logic [38:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [38:0]   mem [0:2047];

  // Unknown write controls spoil what the write could reach
  task automatic spoil(input logic [10:0] where);
    if ($isunknown(where)) begin
      for (int i = 0; i < 2048; i++) begin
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
