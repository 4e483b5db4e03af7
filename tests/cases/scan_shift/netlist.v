// Scan case with a long chain and a stopped clock

module scan_case (clk, scan_en, scan_mode, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input scan_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input data_in;
  wire n0a, n0b, n1a, n1b, n2a, n2b, n2c, n3a, n3b, n3c, n3d, stopped;

  // Chains 0 and 1 hold two flops each
  SDFHx1_ASAP7_75t_R f0a (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(n0a));
  SDFHx1_ASAP7_75t_R f0b (.CLK(clk), .D(n0a), .SE(scan_en), .SI(n0a), .QN(n0b));
  BUFx2_ASAP7_75t_R b0 (.A(n0b), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R f1a (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(n1a));
  SDFHx1_ASAP7_75t_R f1b (.CLK(clk), .D(n1a), .SE(scan_en), .SI(n1a), .QN(n1b));
  INVx1_ASAP7_75t_R i1 (.A(n1b), .Y(scan_out[1]));

  // Chain 2 has three flops, one of them on a clock that never runs
  TIELOx1_ASAP7_75t_R tie (.L(stopped));
  SDFHx1_ASAP7_75t_R f2a (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(n2a));
  SDFHx1_ASAP7_75t_R f2b (.CLK(stopped), .D(n2a), .SE(scan_en), .SI(n2a), .QN(n2b));
  SDFHx1_ASAP7_75t_R f2c (.CLK(clk), .D(n2b), .SE(scan_en), .SI(n2b), .QN(n2c));
  BUFx2_ASAP7_75t_R b2 (.A(n2c), .Y(scan_out[2]));

  // Chain 3 has four flops
  SDFHx1_ASAP7_75t_R f3a (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(n3a));
  SDFHx1_ASAP7_75t_R f3b (.CLK(clk), .D(n3a), .SE(scan_en), .SI(n3a), .QN(n3b));
  SDFHx1_ASAP7_75t_R f3c (.CLK(clk), .D(n3b), .SE(scan_en), .SI(n3b), .QN(n3c));
  SDFHx1_ASAP7_75t_R f3d (.CLK(clk), .D(n3c), .SE(scan_en), .SI(n3c), .QN(n3d));
  BUFx2_ASAP7_75t_R b3 (.A(n3d), .Y(scan_out[3]));
endmodule
