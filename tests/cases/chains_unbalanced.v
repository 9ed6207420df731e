// Four scan chains of 4, 4, 4 and 6 flops, which scripts/check_chains.tcl must
// reject as unbalanced. Each ends in a lockup latch, and chain 3 has a hold buffer.
module chains_unbalanced(clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire q00, q01, q02, q03;
  wire q10, q11, q12, q13;
  wire q20, q21, q22, q23;
  wire q30, q31, q32, q33, q34, q35;
  wire hold3;

  // chain 0, with a functional load on q01
  SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
  SDFHx1_ASAP7_75t_R f01 (.CLK(clk), .D(d), .SE(scan_en), .SI(q00), .QN(q01));
  SDFHx1_ASAP7_75t_R f02 (.CLK(clk), .D(d), .SE(scan_en), .SI(q01), .QN(q02));
  SDFHx1_ASAP7_75t_R f03 (.CLK(clk), .D(d), .SE(scan_en), .SI(q02), .QN(q03));
  DLLx1_ASAP7_75t_R l0 (.CLK(clk), .D(q03), .Q(scan_out[0]));

  // chain 1
  SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(q01), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(d), .SE(scan_en), .SI(q10), .QN(q11));
  SDFHx1_ASAP7_75t_R f12 (.CLK(clk), .D(d), .SE(scan_en), .SI(q11), .QN(q12));
  SDFHx1_ASAP7_75t_R f13 (.CLK(clk), .D(d), .SE(scan_en), .SI(q12), .QN(q13));
  DLLx1_ASAP7_75t_R l1 (.CLK(clk), .D(q13), .Q(scan_out[1]));

  // chain 2
  SDFHx1_ASAP7_75t_R f20 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
  SDFHx1_ASAP7_75t_R f21 (.CLK(clk), .D(d), .SE(scan_en), .SI(q20), .QN(q21));
  SDFHx1_ASAP7_75t_R f22 (.CLK(clk), .D(d), .SE(scan_en), .SI(q21), .QN(q22));
  SDFHx1_ASAP7_75t_R f23 (.CLK(clk), .D(d), .SE(scan_en), .SI(q22), .QN(q23));
  DLLx1_ASAP7_75t_R l2 (.CLK(clk), .D(q23), .Q(scan_out[2]));

  // chain 3, two flops longer than the others
  SDFHx1_ASAP7_75t_R f30 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[3]), .QN(q30));
  SDFHx1_ASAP7_75t_R f31 (.CLK(clk), .D(d), .SE(scan_en), .SI(q30), .QN(q31));
  HB1xp67_ASAP7_75t_R h3 (.A(q31), .Y(hold3));
  SDFHx1_ASAP7_75t_R f32 (.CLK(clk), .D(d), .SE(scan_en), .SI(hold3), .QN(q32));
  SDFHx1_ASAP7_75t_R f33 (.CLK(clk), .D(d), .SE(scan_en), .SI(q32), .QN(q33));
  SDFHx1_ASAP7_75t_R f34 (.CLK(clk), .D(d), .SE(scan_en), .SI(q33), .QN(q34));
  SDFHx1_ASAP7_75t_R f35 (.CLK(clk), .D(d), .SE(scan_en), .SI(q34), .QN(q35));
  DLLx1_ASAP7_75t_R l3 (.CLK(clk), .D(q35), .Q(scan_out[3]));
endmodule
