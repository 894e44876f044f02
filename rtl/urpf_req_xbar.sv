// Request crossbar: four queue heads to two lanes.
// Round robin from a pointer: the first requesting head in the order p, p+1, p+2, p+3 goes to lane 0
// and the second to lane 1, then the pointer moves one past the last head granted. The reserved cycle
// grants nothing and the pointer holds. The lane fields are muxed with the unmasked selects so that
// reserved and rst stay off the long data path to the lanes' entry registers.
module urpf_req_xbar #(
  parameter int IW = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          reserved,

  input  logic          head0_valid,
  input  logic [31:0]   head0_addr,
  input  logic [5:0]    head0_port,
  input  logic [1:0]    head0_mode,
  input  logic [7:0]    head0_tag,
  input  logic [IW-1:0] head0_index,

  input  logic          head1_valid,
  input  logic [31:0]   head1_addr,
  input  logic [5:0]    head1_port,
  input  logic [1:0]    head1_mode,
  input  logic [7:0]    head1_tag,
  input  logic [IW-1:0] head1_index,

  input  logic          head2_valid,
  input  logic [31:0]   head2_addr,
  input  logic [5:0]    head2_port,
  input  logic [1:0]    head2_mode,
  input  logic [7:0]    head2_tag,
  input  logic [IW-1:0] head2_index,

  input  logic          head3_valid,
  input  logic [31:0]   head3_addr,
  input  logic [5:0]    head3_port,
  input  logic [1:0]    head3_mode,
  input  logic [7:0]    head3_tag,
  input  logic [IW-1:0] head3_index,

  output logic [3:0]    head_grant,

  output logic          lane0_valid,
  output logic [31:0]   lane0_addr,
  output logic [5:0]    lane0_port,
  output logic [1:0]    lane0_mode,
  output logic [7:0]    lane0_tag,
  output logic [1:0]    lane0_pipe,
  output logic [IW-1:0] lane0_index,

  output logic          lane1_valid,
  output logic [31:0]   lane1_addr,
  output logic [5:0]    lane1_port,
  output logic [1:0]    lane1_mode,
  output logic [7:0]    lane1_tag,
  output logic [1:0]    lane1_pipe,
  output logic [IW-1:0] lane1_index
);

  logic [1:0]    pointer_q;
  logic [3:0]    request;
  logic [3:0]    first_sel;
  logic [3:0]    second_sel;
  logic [1:0]    first_pipe;
  logic [1:0]    second_pipe;
  logic          hold;

  logic [31:0]   addr [4];
  logic [5:0]    port [4];
  logic [1:0]    mode [4];
  logic [7:0]    tag [4];
  logic [IW-1:0] index [4];

  // Heads as arrays
  assign request = {head3_valid, head2_valid, head1_valid, head0_valid};
  assign addr = '{head0_addr, head1_addr, head2_addr, head3_addr};
  assign port = '{head0_port, head1_port, head2_port, head3_port};
  assign mode = '{head0_mode, head1_mode, head2_mode, head3_mode};
  assign tag = '{head0_tag, head1_tag, head2_tag, head3_tag};
  assign index = '{head0_index, head1_index, head2_index, head3_index};

  // First and second requesting heads from the pointer
  always_comb begin
    logic [1:0] seen;
    logic [1:0] pipe;
    first_sel = '0;
    second_sel = '0;
    seen = '0;
    for (int step = 0; step < 4; step++) begin
      pipe = pointer_q + step[1:0];
      if (request[pipe]) begin
        if (seen == 2'd0) begin
          first_sel[pipe] = 1'b1;
        end else if (seen == 2'd1) begin
          second_sel[pipe] = 1'b1;
        end
        if (seen != 2'd2) begin
          seen = seen + 2'd1;
        end
      end
    end
  end

  always_comb begin
    first_pipe = '0;
    second_pipe = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (first_sel[pipe]) begin
        first_pipe = pipe[1:0];
      end
      if (second_sel[pipe]) begin
        second_pipe = pipe[1:0];
      end
    end
  end

  // Grants
  assign hold = reserved | rst;
  assign head_grant = (first_sel | second_sel) & {4{!hold}};
  assign lane0_valid = (|first_sel) & !hold;
  assign lane1_valid = (|second_sel) & !hold;

  // Pointer one past the last grant
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
    end else if (!hold) begin
      if (|second_sel) begin
        pointer_q <= second_pipe + 2'd1;
      end else if (|first_sel) begin
        pointer_q <= first_pipe + 2'd1;
      end
    end
  end

  // Lane fields
  always_comb begin
    lane0_addr = '0;
    lane0_port = '0;
    lane0_mode = '0;
    lane0_tag = '0;
    lane0_index = '0;
    lane1_addr = '0;
    lane1_port = '0;
    lane1_mode = '0;
    lane1_tag = '0;
    lane1_index = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      lane0_addr = lane0_addr | ({32{first_sel[pipe]}} & addr[pipe]);
      lane0_port = lane0_port | ({6{first_sel[pipe]}} & port[pipe]);
      lane0_mode = lane0_mode | ({2{first_sel[pipe]}} & mode[pipe]);
      lane0_tag = lane0_tag | ({8{first_sel[pipe]}} & tag[pipe]);
      lane0_index = lane0_index | ({IW{first_sel[pipe]}} & index[pipe]);
      lane1_addr = lane1_addr | ({32{second_sel[pipe]}} & addr[pipe]);
      lane1_port = lane1_port | ({6{second_sel[pipe]}} & port[pipe]);
      lane1_mode = lane1_mode | ({2{second_sel[pipe]}} & mode[pipe]);
      lane1_tag = lane1_tag | ({8{second_sel[pipe]}} & tag[pipe]);
      lane1_index = lane1_index | ({IW{second_sel[pipe]}} & index[pipe]);
    end
  end

  assign lane0_pipe = first_pipe;
  assign lane1_pipe = second_pipe;

endmodule
