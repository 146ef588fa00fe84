/* Trap case of scripts/eco/cone_patch.py, netlist of the routed layout of trap_old.v */
module cone_trap (clk,
    scan_en,
    scan_in,
    y,
    d,
    din);
 input clk;
 input scan_en;
 input scan_in;
 output y;
 input [4:0] d;
 input [23:0] din;

 wire qa;
 wire qb;
 wire qc;
 wire qd;
 wire qe;
 wire n_base;
 wire n_wide;
 wire n_y;
 wire qw0;
 wire qw1;
 wire qw2;
 wire qw3;
 wire qw4;
 wire qw5;
 wire qw6;
 wire qw7;
 wire qw8;
 wire qw9;
 wire qw10;
 wire qw11;
 wire qw12;
 wire qw13;
 wire qw14;
 wire qw15;
 wire qw16;
 wire qw17;
 wire qw18;
 wire qw19;
 wire qw20;
 wire qw21;
 wire qw22;
 wire qw23;
 wire q_trap;
 wire q_out;
 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \w[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw0),
    .D(din[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \w[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw1),
    .D(din[1]),
    .SE(scan_en),
    .SI(qw0));
 SDFHx1_ASAP7_75t_R \w[2]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw2),
    .D(din[2]),
    .SE(scan_en),
    .SI(qw1));
 SDFHx1_ASAP7_75t_R \w[3]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw3),
    .D(din[3]),
    .SE(scan_en),
    .SI(qw2));
 SDFHx1_ASAP7_75t_R \w[4]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw4),
    .D(din[4]),
    .SE(scan_en),
    .SI(qw3));
 SDFHx1_ASAP7_75t_R \w[5]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw5),
    .D(din[5]),
    .SE(scan_en),
    .SI(qw4));
 SDFHx1_ASAP7_75t_R \w[6]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw6),
    .D(din[6]),
    .SE(scan_en),
    .SI(qw5));
 SDFHx1_ASAP7_75t_R \w[7]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw7),
    .D(din[7]),
    .SE(scan_en),
    .SI(qw6));
 SDFHx1_ASAP7_75t_R \w[8]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw8),
    .D(din[8]),
    .SE(scan_en),
    .SI(qw7));
 SDFHx1_ASAP7_75t_R \w[9]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw9),
    .D(din[9]),
    .SE(scan_en),
    .SI(qw8));
 SDFHx1_ASAP7_75t_R \w[10]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw10),
    .D(din[10]),
    .SE(scan_en),
    .SI(qw9));
 SDFHx1_ASAP7_75t_R \w[11]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw11),
    .D(din[11]),
    .SE(scan_en),
    .SI(qw10));
 SDFHx1_ASAP7_75t_R \w[12]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw12),
    .D(din[12]),
    .SE(scan_en),
    .SI(qw11));
 SDFHx1_ASAP7_75t_R \w[13]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw13),
    .D(din[13]),
    .SE(scan_en),
    .SI(qw12));
 SDFHx1_ASAP7_75t_R \w[14]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw14),
    .D(din[14]),
    .SE(scan_en),
    .SI(qw13));
 SDFHx1_ASAP7_75t_R \w[15]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw15),
    .D(din[15]),
    .SE(scan_en),
    .SI(qw14));
 SDFHx1_ASAP7_75t_R \w[16]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw16),
    .D(din[16]),
    .SE(scan_en),
    .SI(qw15));
 SDFHx1_ASAP7_75t_R \w[17]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw17),
    .D(din[17]),
    .SE(scan_en),
    .SI(qw16));
 SDFHx1_ASAP7_75t_R \w[18]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw18),
    .D(din[18]),
    .SE(scan_en),
    .SI(qw17));
 SDFHx1_ASAP7_75t_R \w[19]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw19),
    .D(din[19]),
    .SE(scan_en),
    .SI(qw18));
 SDFHx1_ASAP7_75t_R \w[20]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw20),
    .D(din[20]),
    .SE(scan_en),
    .SI(qw19));
 SDFHx1_ASAP7_75t_R \w[21]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw21),
    .D(din[21]),
    .SE(scan_en),
    .SI(qw20));
 SDFHx1_ASAP7_75t_R \w[22]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw22),
    .D(din[22]),
    .SE(scan_en),
    .SI(qw21));
 SDFHx1_ASAP7_75t_R \w[23]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(qw23),
    .D(din[23]),
    .SE(scan_en),
    .SI(qw22));
 SDFHx1_ASAP7_75t_R r_a (.CLK(clknet_0_clk),
    .QN(qa),
    .D(net1),
    .SE(scan_en),
    .SI(qw23));
 SDFHx1_ASAP7_75t_R r_b (.CLK(clknet_0_clk),
    .QN(qb),
    .D(d[1]),
    .SE(scan_en),
    .SI(qa));
 SDFHx1_ASAP7_75t_R r_c (.CLK(clknet_0_clk),
    .QN(qc),
    .D(d[2]),
    .SE(scan_en),
    .SI(qb));
 SDFHx1_ASAP7_75t_R r_d (.CLK(clknet_0_clk),
    .QN(qd),
    .D(d[3]),
    .SE(scan_en),
    .SI(qc));
 SDFHx1_ASAP7_75t_R r_e (.CLK(clknet_0_clk),
    .QN(qe),
    .D(d[4]),
    .SE(scan_en),
    .SI(qd));
 BUFx2_ASAP7_75t_R input1 (.A(d[0]),
    .Y(net1));
 AND2x4_ASAP7_75t_R g_base (.A(qa),
    .B(qb),
    .Y(n_base));
 SDFHx1_ASAP7_75t_R r_trap (.CLK(clknet_0_clk),
    .QN(q_trap),
    .D(n_base),
    .SE(scan_en),
    .SI(qe));
 AND2x2_ASAP7_75t_R g_wide (.A(qc),
    .B(qd),
    .Y(n_wide));
 BUFx2_ASAP7_75t_R hold1 (.A(n_wide),
    .Y(net2));
 SDFHx1_ASAP7_75t_R r_out (.CLK(clknet_0_clk),
    .QN(q_out),
    .D(net2),
    .SE(scan_en),
    .SI(q_trap));
 INVx1_ASAP7_75t_R rebuffer1 (.A(qe),
    .Y(net4));
 INVx1_ASAP7_75t_R rebuffer2 (.A(net4),
    .Y(net5));
 INVx1_ASAP7_75t_R g_y (.A(net5),
    .Y(n_y));
 BUFx2_ASAP7_75t_R g_y_buffer (.A(n_y),
    .Y(net3));
 BUFx2_ASAP7_75t_R output1 (.A(net3),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
