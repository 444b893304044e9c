// Written for scripts/check_scan_inputs.py: scan_in[0] reaches a scan
// flop's SI through two buffers, and the flop's SE comes from scan_en
// through one buffer. The scan input also reaches a D pin, so the check fails.
module tcm_slice (core_clk, scan_en, scan_in, d, q);
 input core_clk;
 input scan_en;
 input [0:0] scan_in;
 input d;
 output q;
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in[0]),
    .Y(net1));
 BUFx4_ASAP7_75t_L scan_input0 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_L input1 (.A(scan_en),
    .Y(net3));
 SDFHx1_ASAP7_75t_L first_reg (.CLK(core_clk),
    .D(net2),
    .SE(net3),
    .SI(net2),
    .QN(q));
endmodule
