// As stitched.v, with the register and its copy enabled through one inverter, so scan stays on
module cetus_urpf (core_clk, scan_en, scan_in, leaf_in, leaf_out, scan_out);
 input core_clk;
 input scan_en;
 input scan_in;
 input [1:0] leaf_in;
 output [1:0] leaf_out;
 output scan_out;
 wire clknet_1;
 wire net1;
 wire net2;
 wire net3;
 wire _01_;
 wire _02_;
 wire eco2_net_1;

 BUFx4_ASAP7_75t_L clkbuf_1 (.A(core_clk),
    .Y(clknet_1));
 BUFx2_ASAP7_75t_L port_buffer1 (.A(scan_en),
    .Y(net1));
 INVx1_ASAP7_75t_L scan_en_inverter1 (.A(net1),
    .Y(net2));
 INVx2_ASAP7_75t_L scan_en_inverter2 (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_l4.leaf_q[2]$_DFF_P_  (.CLK(clknet_1),
    .QN(_02_),
    .D(leaf_in[1]),
    .SE(net2),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L eco2_launch_1 (.CLK(core_clk),
    .QN(eco2_net_1),
    .D(leaf_in[0]),
    .SE(net2),
    .SI(_02_));
 SDFHx1_ASAP7_75t_L \u_l4.leaf_q[1]$_DFF_P_  (.CLK(core_clk),
    .QN(_01_),
    .D(leaf_in[0]),
    .SE(net2),
    .SI(eco2_net_1));
 assign leaf_out[0] = eco2_net_1;
 assign leaf_out[1] = _02_;
 assign scan_out = _01_;
endmodule
