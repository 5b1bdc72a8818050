module d2d_adapter (clk_core,
    scan_in,
    scan_out);
 input clk_core;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_lockup_0_u_module0_q;
 wire scan_lockup_1_u_module0_q;
 wire lockup_0_u_module1_q;
 wire net1;
 wire net2;
 wire net3;
 wire \chain_0$tail ;

 SDFHx1_ASAP7_75t_R \u_slice0.chain_0$_DFF_P_  (.CLK(clk_core),
    .D(net3),
    .QN(\chain_0$tail ),
    .SE(1'b0),
    .SI(scan_in[0]));
 DLLx1_ASAP7_75t_R scan_lockup_0_u_module0 (.CLK(clk_core),
    .D(\chain_0$tail ),
    .Q(scan_lockup_0_u_module0_q));
 BUFx2_ASAP7_75t_R load_slew1 (.A(scan_lockup_0_u_module0_q),
    .Y(net1));
 DLLx1_ASAP7_75t_R scan_lockup_1_u_module0 (.CLK(clk_core),
    .D(scan_in[1]),
    .Q(scan_lockup_1_u_module0_q));
 DFFHQNx1_ASAP7_75t_R status_flop (.CLK(clk_core),
    .D(scan_lockup_1_u_module0_q),
    .QN(net3));
 DLLx1_ASAP7_75t_R lockup_0_u_module1 (.CLK(clk_core),
    .D(scan_out[0]),
    .Q(lockup_0_u_module1_q));
 d2d_module u_module0 (.clk_core(clk_core),
    .scan_in({scan_lockup_1_u_module0_q,
    net1}),
    .scan_out(scan_out));
 d2d_module u_module1 (.clk_core(clk_core),
    .scan_in({net2,
    lockup_0_u_module1_q}),
    .scan_out());
endmodule
