/* Good case of scripts/eco/cone_patch.py, new synthesis. r_keep/D is mapped differently but is the same function,
   r_sum/D changes and reads the new register r_new. */
module cone_good(clk, scan_en, scan_in, scan_out, en, d, y);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input en;
  input [1:0] d;
  output y;
  wire qa, qb, qc, q_keep, q_sum, q_gated, q_new, gclk, m_keep0, m_keep1, m_keep, m_mix, m_sum, m_new;
  ICGx1_ASAP7_75t_R u_icg (.GCLK(gclk), .CLK(clk), .ENA(en), .SE(scan_en));
  DFFHQNx1_ASAP7_75t_R r_a (.QN(qa), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_R r_b (.QN(qb), .CLK(clk), .D(d[1]));
  DFFHQNx1_ASAP7_75t_R r_c (.QN(qc), .CLK(clk), .D(1'b1));
  OR2x2_ASAP7_75t_R _201_ (.Y(m_keep0), .A(qa), .B(qc));
  OR2x2_ASAP7_75t_R _202_ (.Y(m_keep1), .A(qb), .B(qc));
  AND2x2_ASAP7_75t_R _203_ (.Y(m_keep), .A(m_keep0), .B(m_keep1));
  DFFHQNx1_ASAP7_75t_R r_keep (.QN(q_keep), .CLK(clk), .D(m_keep));
  OR2x2_ASAP7_75t_R _204_ (.Y(m_mix), .A(qc), .B(qa));
  XOR2x2_ASAP7_75t_R _205_ (.Y(m_sum), .A(m_mix), .B(q_new));
  DFFHQNx1_ASAP7_75t_R r_sum (.QN(q_sum), .CLK(clk), .D(m_sum));
  AND2x2_ASAP7_75t_R _206_ (.Y(m_new), .A(qb), .B(qc));
  DFFHQNx1_ASAP7_75t_R r_new (.QN(q_new), .CLK(clk), .D(m_new));
  DFFHQNx1_ASAP7_75t_R r_gated (.QN(q_gated), .CLK(gclk), .D(qb));
  INVx1_ASAP7_75t_R _207_ (.Y(y), .A(qa));
  TIELOx1_ASAP7_75t_R tie_scan (.L(scan_out));
endmodule
