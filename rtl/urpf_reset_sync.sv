// Reset synchronizer: raw active-low reset in, synchronous active-high reset out
module urpf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_next
);

  logic rst_n_sync;
  logic rst_q;

  // Two synchronizer flops
  urpf_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  // Third register
  always_ff @(posedge clk) begin
    rst_q <= !rst_n_sync;
  end

  assign rst_next = !rst_n_sync;
  assign rst      = rst_q;

endmodule
