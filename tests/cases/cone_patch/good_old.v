/* Good case of scripts/eco/cone_patch.py, synthesis that the layout came from */
module cone_good(clk, scan_en, scan_in, scan_out, en, d, y);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input en;
  input [1:0] d;
  output y;
  wire qa, qb, qc, q_keep, q_sum, q_gated, gclk, n_keep, n_mix, n_sum;
  ICGx1_ASAP7_75t_R u_icg (.GCLK(gclk), .CLK(clk), .ENA(en), .SE(scan_en));
  DFFHQNx1_ASAP7_75t_R r_a (.QN(qa), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_R r_b (.QN(qb), .CLK(clk), .D(d[1]));
  DFFHQNx1_ASAP7_75t_R r_c (.QN(qc), .CLK(clk), .D(1'b1));
  AO21x1_ASAP7_75t_R g_keep (.Y(n_keep), .A1(qa), .A2(qb), .B(qc));
  DFFHQNx1_ASAP7_75t_R r_keep (.QN(q_keep), .CLK(clk), .D(n_keep));
  OR2x2_ASAP7_75t_R g_mix (.Y(n_mix), .A(qa), .B(qc));
  AND2x2_ASAP7_75t_R g_sum (.Y(n_sum), .A(n_mix), .B(qb));
  DFFHQNx1_ASAP7_75t_R r_sum (.QN(q_sum), .CLK(clk), .D(n_sum));
  DFFHQNx1_ASAP7_75t_R r_gated (.QN(q_gated), .CLK(gclk), .D(qb));
  INVx1_ASAP7_75t_R g_y (.Y(y), .A(qa));
  TIELOx1_ASAP7_75t_R tie_scan (.L(scan_out));
endmodule
