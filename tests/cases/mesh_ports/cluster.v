// Cluster with three unbuffered west ports
module dpc_cluster (clk,
    mesh_w_word_i_data,
    mesh_w_word_i_valid,
    mesh_w_word_o_valid,
    mesh_w_word_i_credit,
    mesh_e_word_i_data,
    mesh_e_word_i_valid,
    mesh_e_word_o_valid);
 input clk;
 input [1:0] mesh_w_word_i_data;
 input mesh_w_word_i_valid;
 output mesh_w_word_o_valid;
 output mesh_w_word_i_credit;
 input [1:0] mesh_e_word_i_data;
 input mesh_e_word_i_valid;
 output mesh_e_word_o_valid;

 wire west_data0;
 wire west_data1_n;
 wire west_valid;
 wire west_valid_n;
 wire west_echo_n;
 wire east_data0;
 wire east_data1;
 wire east_valid;
 wire east_valid_n;

 // Buffer the other ports as the flow does
 BUFx2_ASAP7_75t_R input0 (.A(mesh_w_word_i_data[0]),
    .Y(west_data0));
 BUFx2_ASAP7_75t_R input2 (.A(mesh_w_word_i_valid),
    .Y(west_valid));
 BUFx2_ASAP7_75t_R input3 (.A(mesh_e_word_i_data[0]),
    .Y(east_data0));
 BUFx2_ASAP7_75t_R input4 (.A(mesh_e_word_i_data[1]),
    .Y(east_data1));
 BUFx2_ASAP7_75t_R input5 (.A(mesh_e_word_i_valid),
    .Y(east_valid));
 DFFHQNx1_ASAP7_75t_R east_valid_reg (.CLK(clk),
    .D(east_valid),
    .QN(east_valid_n));
 BUFx4_ASAP7_75t_L output1 (.A(east_valid_n),
    .Y(mesh_e_word_o_valid));

 // Feed an input port straight into a register
 DFFHQNx1_ASAP7_75t_R west_data1_reg (.CLK(clk),
    .D(mesh_w_word_i_data[1]),
    .QN(west_data1_n));

 // Read an output port back in the cluster's own logic
 DFFHQNx1_ASAP7_75t_R west_valid_reg (.CLK(clk),
    .D(west_valid),
    .QN(west_valid_n));
 BUFx4_ASAP7_75t_L output0 (.A(west_valid_n),
    .Y(mesh_w_word_o_valid));
 DFFHQNx1_ASAP7_75t_R west_echo_reg (.CLK(clk),
    .D(mesh_w_word_o_valid),
    .QN(west_echo_n));

 // Drive an output port from a register
 DFFHQNx1_ASAP7_75t_R west_credit_reg (.CLK(clk),
    .D(west_data0),
    .QN(mesh_w_word_i_credit));
endmodule
