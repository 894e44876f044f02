// Response crossbar: each lane's verdict goes to its pipe's window, one write port per lane
module urpf_rsp_xbar #(
  parameter int IW = 5
) (
  input  logic          lane0_valid,
  input  logic [1:0]    lane0_pipe,
  input  logic [IW-1:0] lane0_index,
  input  logic [7:0]    lane0_tag,
  input  logic          lane0_pass,
  input  logic          lane0_hit,

  input  logic          lane1_valid,
  input  logic [1:0]    lane1_pipe,
  input  logic [IW-1:0] lane1_index,
  input  logic [7:0]    lane1_tag,
  input  logic          lane1_pass,
  input  logic          lane1_hit,

  output logic          w0a_valid,
  output logic [IW-1:0] w0a_index,
  output logic [7:0]    w0a_tag,
  output logic          w0a_pass,
  output logic          w0a_hit,

  output logic          w0b_valid,
  output logic [IW-1:0] w0b_index,
  output logic [7:0]    w0b_tag,
  output logic          w0b_pass,
  output logic          w0b_hit,

  output logic          w1a_valid,
  output logic [IW-1:0] w1a_index,
  output logic [7:0]    w1a_tag,
  output logic          w1a_pass,
  output logic          w1a_hit,

  output logic          w1b_valid,
  output logic [IW-1:0] w1b_index,
  output logic [7:0]    w1b_tag,
  output logic          w1b_pass,
  output logic          w1b_hit,

  output logic          w2a_valid,
  output logic [IW-1:0] w2a_index,
  output logic [7:0]    w2a_tag,
  output logic          w2a_pass,
  output logic          w2a_hit,

  output logic          w2b_valid,
  output logic [IW-1:0] w2b_index,
  output logic [7:0]    w2b_tag,
  output logic          w2b_pass,
  output logic          w2b_hit,

  output logic          w3a_valid,
  output logic [IW-1:0] w3a_index,
  output logic [7:0]    w3a_tag,
  output logic          w3a_pass,
  output logic          w3a_hit,

  output logic          w3b_valid,
  output logic [IW-1:0] w3b_index,
  output logic [7:0]    w3b_tag,
  output logic          w3b_pass,
  output logic          w3b_hit
);

  // Pipe 0
  assign w0a_valid = lane0_valid & (lane0_pipe == 2'd0);
  assign w0a_index = lane0_index;
  assign w0a_tag = lane0_tag;
  assign w0a_pass = lane0_pass;
  assign w0a_hit = lane0_hit;
  assign w0b_valid = lane1_valid & (lane1_pipe == 2'd0);
  assign w0b_index = lane1_index;
  assign w0b_tag = lane1_tag;
  assign w0b_pass = lane1_pass;
  assign w0b_hit = lane1_hit;

  // Pipe 1
  assign w1a_valid = lane0_valid & (lane0_pipe == 2'd1);
  assign w1a_index = lane0_index;
  assign w1a_tag = lane0_tag;
  assign w1a_pass = lane0_pass;
  assign w1a_hit = lane0_hit;
  assign w1b_valid = lane1_valid & (lane1_pipe == 2'd1);
  assign w1b_index = lane1_index;
  assign w1b_tag = lane1_tag;
  assign w1b_pass = lane1_pass;
  assign w1b_hit = lane1_hit;

  // Pipe 2
  assign w2a_valid = lane0_valid & (lane0_pipe == 2'd2);
  assign w2a_index = lane0_index;
  assign w2a_tag = lane0_tag;
  assign w2a_pass = lane0_pass;
  assign w2a_hit = lane0_hit;
  assign w2b_valid = lane1_valid & (lane1_pipe == 2'd2);
  assign w2b_index = lane1_index;
  assign w2b_tag = lane1_tag;
  assign w2b_pass = lane1_pass;
  assign w2b_hit = lane1_hit;

  // Pipe 3
  assign w3a_valid = lane0_valid & (lane0_pipe == 2'd3);
  assign w3a_index = lane0_index;
  assign w3a_tag = lane0_tag;
  assign w3a_pass = lane0_pass;
  assign w3a_hit = lane0_hit;
  assign w3b_valid = lane1_valid & (lane1_pipe == 2'd3);
  assign w3b_index = lane1_index;
  assign w3b_tag = lane1_tag;
  assign w3b_pass = lane1_pass;
  assign w3b_hit = lane1_hit;

endmodule
