// Cluster of the flat timing case

module dpc_cluster (clk, mesh_w_word_i_data, mesh_e_word_o_data);
  input clk;
  input mesh_w_word_i_data;
  output mesh_e_word_o_data;
  wire in1, in2, captured, out1, out2, out3, out4, launched;

  // Capture the west input after two inverters
  INVx1_ASAP7_75t_R in_first (.A(mesh_w_word_i_data), .Y(in1));
  INVx1_ASAP7_75t_R in_second (.A(in1), .Y(in2));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(in2), .QN(captured));

  // Launch to the east output through four inverters
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(captured), .QN(launched));
  INVx1_ASAP7_75t_R out_first (.A(launched), .Y(out1));
  INVx1_ASAP7_75t_R out_second (.A(out1), .Y(out2));
  INVx1_ASAP7_75t_R out_third (.A(out2), .Y(out3));
  INVx1_ASAP7_75t_R out_fourth (.A(out3), .Y(out4));
  BUFx2_ASAP7_75t_R out_buffer (.A(out4), .Y(mesh_e_word_o_data));
endmodule
