// Hand-written netlist with scan faults, for the self-test of scan_shift.py
module scan_bad (clk_core,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input data_in;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire sync_first;
 wire sync_second;
 wire loop_a;
 wire loop_b;
 wire chain1_a;
 wire chain1_b;
 wire chain2_in;
 wire chain2_a;
 wire chain2_a_n;
 wire chain2_b;

 SDFHx1_ASAP7_75t_R \u_sync.q$_DFF_P_  (.CLK(clk_core),
    .D(sync_first),
    .QN(sync_second),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_sync.stage$_DFF_P_  (.CLK(clk_core),
    .D(data_in),
    .QN(sync_first),
    .SE(scan_en),
    .SI(sync_second));
 BUFx2_ASAP7_75t_R output0 (.A(sync_first),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R loop_a_reg (.CLK(clk_core),
    .D(data_in),
    .QN(loop_a),
    .SE(scan_en),
    .SI(loop_b));
 SDFHx1_ASAP7_75t_R loop_b_reg (.CLK(clk_core),
    .D(loop_a),
    .QN(loop_b),
    .SE(scan_en),
    .SI(loop_a));
 SDFHx1_ASAP7_75t_R chain1_a_reg (.CLK(clk_core),
    .D(data_in),
    .QN(chain1_a),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_b_reg (.CLK(clk_core),
    .D(data_in),
    .QN(chain1_b),
    .SE(1'b0),
    .SI(chain1_a));
 SDFHx1_ASAP7_75t_R chain1_c_reg (.CLK(clk_core),
    .D(data_in),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(chain1_b));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[2]),
    .Y(chain2_in));
 SDFHx1_ASAP7_75t_R chain2_a_reg (.CLK(clk_core),
    .D(data_in),
    .QN(chain2_a),
    .SE(scan_en),
    .SI(chain2_in));
 INVx1_ASAP7_75t_R link2 (.A(chain2_a),
    .Y(chain2_a_n));
 SDFHx1_ASAP7_75t_R chain2_b_reg (.CLK(clk_core),
    .D(data_in),
    .QN(chain2_b),
    .SE(scan_en),
    .SI(chain2_a_n));
 SDFHx1_ASAP7_75t_R chain2_c_reg (.CLK(clk_core),
    .D(data_in),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(chain2_b));
endmodule
