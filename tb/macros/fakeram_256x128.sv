// Simulation model of the fakeram_256x128 macro: read-first, whole-word write, output held while disabled
module fakeram_256x128 (
  output logic [127:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [127:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [127:0]  mem [0:255];

  // Unknown write controls spoil what the write could reach
  task automatic spoil(input logic [7:0] where);
    if ($isunknown(where)) begin
      for (int i = 0; i < 256; i++) begin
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
