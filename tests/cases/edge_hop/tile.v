// Tile of the edge hop case

module dpc_tile (clk, mesh_e0_word_o_data, mesh_w0_word_i_data);
  input clk;
  output mesh_e0_word_o_data;
  input mesh_w0_word_i_data;
  wire clock, received, launched, sent;

  // Clock both registers through one buffer
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock));

  // Capture the west input
  BUFx2_ASAP7_75t_R west_buffer (.A(mesh_w0_word_i_data), .Y(received));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock), .D(received), .QN(launched));

  // Launch to the east output
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clock), .D(launched), .QN(sent));
  BUFx2_ASAP7_75t_R east_buffer (.A(sent), .Y(mesh_e0_word_o_data));
endmodule
