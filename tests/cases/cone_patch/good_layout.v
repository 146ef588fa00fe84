/* Good case of scripts/eco/cone_patch.py, netlist of the routed layout of good_old.v */
module cone_good (clk,
    en,
    scan_en,
    scan_in,
    scan_out,
    y,
    d);
 input clk;
 input en;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;
 input [1:0] d;

 wire qa;
 wire qb;
 wire qc;
 wire q_keep;
 wire q_sum;
 wire q_gated;
 wire gclk;
 wire n_keep;
 wire n_mix;
 wire n_sum;
 wire clknet_0_clk;
 wire clknet_1_gclk;
 wire scan_en_leaf_0;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R clkbuf_1_gclk (.A(gclk),
    .Y(clknet_1_gclk));
 BUFx4_ASAP7_75t_R scan_en_buffer_0 (.A(scan_en),
    .Y(scan_en_leaf_0));
 BUFx2_ASAP7_75t_R input1 (.A(en),
    .Y(net1));
 ICGx1_ASAP7_75t_R u_icg (.CLK(clknet_0_clk),
    .ENA(net1),
    .SE(scan_en_leaf_0),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R r_a (.CLK(clknet_0_clk),
    .QN(qa),
    .D(d[0]),
    .SE(scan_en_leaf_0),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R r_b (.CLK(clknet_0_clk),
    .QN(qb),
    .D(d[1]),
    .SE(scan_en_leaf_0),
    .SI(qa));
 TIEHIx1_ASAP7_75t_R tie1 (.H(net5));
 TIELOx1_ASAP7_75t_R tie2 (.L(net6));
 SDFHx1_ASAP7_75t_R r_c (.CLK(clknet_0_clk),
    .QN(qc),
    .D(net5),
    .SE(scan_en_leaf_0),
    .SI(qb));
 AO21x1_ASAP7_75t_R g_keep (.A1(qa),
    .A2(qb),
    .B(qc),
    .Y(n_keep));
 BUFx2_ASAP7_75t_R hold1 (.A(n_keep),
    .Y(net2));
 SDFHx1_ASAP7_75t_R r_keep (.CLK(clknet_0_clk),
    .QN(q_keep),
    .D(net2),
    .SE(scan_en_leaf_0),
    .SI(qc));
 OR2x2_ASAP7_75t_R g_mix (.A(qa),
    .B(qc),
    .Y(n_mix));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(qb),
    .Y(net3));
 AND2x2_ASAP7_75t_R g_sum (.A(n_mix),
    .B(net3),
    .Y(n_sum));
 SDFHx1_ASAP7_75t_R r_sum (.CLK(clknet_0_clk),
    .QN(q_sum),
    .D(n_sum),
    .SE(scan_en_leaf_0),
    .SI(q_keep));
 SDFHx1_ASAP7_75t_R r_gated (.CLK(clknet_1_gclk),
    .QN(q_gated),
    .D(qb),
    .SE(scan_en_leaf_0),
    .SI(q_sum));
 INVx1_ASAP7_75t_R g_y (.A(qa),
    .Y(net4));
 BUFx2_ASAP7_75t_R output1 (.A(net4),
    .Y(y));
 BUFx2_ASAP7_75t_R output2 (.A(q_gated),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
