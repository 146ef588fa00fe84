// One clock gate of the kit in front of one scan flop, with the enable from another scan flop
module handoff_gate (clk, scan_en, d, si, enable_in, q);
  input clk, scan_en, d, si, enable_in;
  output q;
  wire gated_clk, enable_qn, enable;
  SDFHx1_ASAP7_75t_R enable_reg (.CLK(clk), .D(enable_in), .SE(scan_en), .SI(si), .QN(enable_qn));
  INVx1_ASAP7_75t_R enable_inv (.A(enable_qn), .Y(enable));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R gated_reg (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(enable_qn), .QN(q));
endmodule
