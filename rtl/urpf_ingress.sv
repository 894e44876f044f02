// Ingress queue of one pipe.
// The two entries are the input registers at the pins, used as a circular buffer, so a request goes
// from the pins straight into an entry with nothing but a load enable in front of it. The head leaves
// when the request crossbar grants it. Ready comes from a register that looks one cycle ahead, so it
// is low in every cycle of core reset and high in the first cycle after.
module urpf_ingress #(
  parameter int IW = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_next,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [31:0]   req_addr,
  input  logic [5:0]    req_port,
  input  logic [1:0]    req_mode,
  input  logic [7:0]    req_tag,

  input  logic [IW-1:0] accept_index,
  output logic          accept,

  output logic          head_valid,
  output logic [31:0]   head_addr,
  output logic [5:0]    head_port,
  output logic [1:0]    head_mode,
  output logic [7:0]    head_tag,
  output logic [IW-1:0] head_index,
  input  logic          head_grant
);

  logic          ready_q;
  logic          nonempty_q;
  logic          full_q;
  logic          write_ptr_q;
  logic          read_ptr_q;
  logic          pop;
  logic          nonempty_next;
  logic          full_next;

  logic [31:0]   entry_addr [2];
  logic [5:0]    entry_port [2];
  logic [1:0]    entry_mode [2];
  logic [7:0]    entry_tag [2];
  logic [IW-1:0] entry_index [2];

  // Handshake
  assign req_ready = ready_q;
  assign accept = req_valid & ready_q;
  assign pop = head_grant & nonempty_q;

  // Occupancy after this cycle
  always_comb begin
    nonempty_next = nonempty_q;
    full_next = full_q;
    if (accept && !pop) begin
      nonempty_next = 1'b1;
      full_next = nonempty_q;
    end else if (pop && !accept) begin
      nonempty_next = full_q;
      full_next = 1'b0;
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty_q <= 1'b0;
      full_q <= 1'b0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
    end else begin
      nonempty_q <= nonempty_next;
      full_q <= full_next;
      if (accept) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= !read_ptr_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= !rst_next & (rst | !full_next);
  end

  // Entries at the pins
  for (genvar k = 0; k < 2; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (accept && (write_ptr_q == k[0])) begin
        entry_addr[k] <= req_addr;
        entry_port[k] <= req_port;
        entry_mode[k] <= req_mode;
        entry_tag[k] <= req_tag;
        entry_index[k] <= accept_index;
      end
    end
  end

  // Head
  assign head_valid = nonempty_q;
  assign head_addr = entry_addr[read_ptr_q];
  assign head_port = entry_port[read_ptr_q];
  assign head_mode = entry_mode[read_ptr_q];
  assign head_tag = entry_tag[read_ptr_q];
  assign head_index = entry_index[read_ptr_q];

  // A grant only ever meets a waiting head
  // An unknown rst, before the reset synchronizer has filled, turns the checks off as reset does.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_grant |-> nonempty_q)
    else $error("ingress: grant without a head");

endmodule
