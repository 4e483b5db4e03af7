// Tile of the flat timing case

module dpc_tile (clk, mesh_w0_word_i_data, mesh_e0_word_o_data);
  input clk;
  input mesh_w0_word_i_data;
  output mesh_e0_word_o_data;
  wire west, east;

  BUFx2_ASAP7_75t_R west_buffer (.A(mesh_w0_word_i_data), .Y(west));
  dpc_cluster u_cluster0 (.clk(clk), .mesh_w_word_i_data(west), .mesh_e_word_o_data(east));
  BUFx2_ASAP7_75t_R east_buffer (.A(east), .Y(mesh_e0_word_o_data));
endmodule
