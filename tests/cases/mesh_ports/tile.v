// Tile with a mesh port on a gate
module dpc_tile (clk,
    irq,
    mesh_w0_word_i_data,
    mesh_w0_word_i_valid,
    mesh_w0_word_o_valid,
    mesh_w0_word_i_credit,
    mesh_e0_word_i_data,
    mesh_e0_word_i_valid,
    mesh_e0_word_o_valid);
 input clk;
 output irq;
 input [1:0] mesh_w0_word_i_data;
 input mesh_w0_word_i_valid;
 output mesh_w0_word_o_valid;
 output mesh_w0_word_i_credit;
 input [1:0] mesh_e0_word_i_data;
 input mesh_e0_word_i_valid;
 output mesh_e0_word_o_valid;

 wire cluster_clock;
 wire wake;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(cluster_clock));
 dpc_cluster u_cluster0 (.clk(cluster_clock),
    .mesh_w_word_i_data(mesh_w0_word_i_data),
    .mesh_w_word_i_valid(mesh_w0_word_i_valid),
    .mesh_w_word_o_valid(mesh_w0_word_o_valid),
    .mesh_w_word_i_credit(mesh_w0_word_i_credit),
    .mesh_e_word_i_data(),
    .mesh_e_word_i_valid(1'b0),
    .mesh_e_word_o_valid());
 dpc_cluster u_cluster1 (.clk(cluster_clock),
    .mesh_w_word_i_data(),
    .mesh_w_word_i_valid(1'b0),
    .mesh_w_word_o_valid(),
    .mesh_w_word_i_credit(),
    .mesh_e_word_i_data({mesh_e0_word_i_data[1],
    mesh_e0_word_i_data[0]}),
    .mesh_e_word_i_valid(mesh_e0_word_i_valid),
    .mesh_e_word_o_valid(mesh_e0_word_o_valid));

 // Feed a mesh input to the top's logic as well
 NAND2xp33_ASAP7_75t_R wake_gate (.A(mesh_w0_word_i_valid),
    .B(1'b1),
    .Y(wake));

 // Drive an output from a register with no port buffer
 DFFHQNx1_ASAP7_75t_R irq_reg (.CLK(clk),
    .D(wake),
    .QN(irq));
endmodule
