// Word switch

module dpc_word_switch (
  input  logic             clk,
  input  logic             rst,
  input  logic             gate_en,
  input  logic [14:0]      route,
  input  logic [4:0][4:0]  select,
  input  logic [3:0][31:0] link_i_data,
  input  logic [3:0]       link_i_valid,
  output logic [3:0]       link_i_credit,
  output logic [3:0][31:0] link_o_data,
  output logic [3:0]       link_o_valid,
  input  logic [3:0]       link_o_credit,
  input  logic [31:0]      send_data,
  input  logic             send,
  output logic             send_full,
  output logic             send_full_next,
  output logic [31:0]      recv_data,
  output logic             recv_valid,
  output logic             recv_valid_next,
  output logic             recv_remains,
  input  logic             recv_pop,
  output logic             busy,
  output logic             wake
);

  logic [4:0][31:0] in_data;
  logic [4:0]       in_valid;
  logic [4:0]       in_pop;
  logic [4:0][31:0] out_data;
  logic [4:0]       out_room;
  logic [4:0]       out_take;
  logic             local_full;

  // Receive the mesh links
  for (genvar d = 0; d < 4; d++) begin : g_link_in
    dpc_link_rx #(
      .WIDTH (32)
    ) u_rx (
      .clk        (clk),
      .rst        (rst),
      .in_data    (link_i_data[d]),
      .in_valid   (link_i_valid[d]),
      .in_credit  (link_i_credit[d]),
      .head_data  (in_data[d]),
      .head_valid (in_valid[d]),
      .pop        (in_pop[d])
    );
  end

  // Take words from the quads only on a gated edge
  dpc_switch_buffer #(
    .WIDTH         (32),
    .ACTIVITY_GATE (1'b1)
  ) u_local_in (
    .clk             (clk),
    .rst             (rst),
    .push_data       (send_data),
    .push            (send & gate_en),
    .full            (send_full),
    .full_next       (send_full_next),
    .head_data       (in_data[4]),
    .head_valid      (in_valid[4]),
    .head_valid_next (),
    .head_remains    (),
    .pop             (in_pop[4])
  );

  // Forward
  dpc_switch_router #(
    .WIDTH         (32),
    .ACTIVITY_GATE (1'b1)
  ) u_router (
    .clk      (clk),
    .rst      (rst),
    .route    (route),
    .select   (select),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_pop   (in_pop),
    .out_room (out_room),
    .out_data (out_data),
    .out_take (out_take)
  );

  // Send on the mesh links
  for (genvar d = 0; d < 4; d++) begin : g_link_out
    dpc_link_tx #(
      .WIDTH (32)
    ) u_tx (
      .clk        (clk),
      .rst        (rst),
      .data       (out_data[d]),
      .send       (out_take[d]),
      .ready      (out_room[d]),
      .out_data   (link_o_data[d]),
      .out_valid  (link_o_valid[d]),
      .out_credit (link_o_credit[d])
    );
  end

  // Hand words to the quads only on a gated edge, from a head register because every quad reads it
  dpc_switch_buffer #(
    .WIDTH         (32),
    .HEAD_REGISTER (1'b1),
    .ACTIVITY_GATE (1'b1)
  ) u_local_out (
    .clk             (clk),
    .rst             (rst),
    .push_data       (out_data[4]),
    .push            (out_take[4]),
    .full            (local_full),
    .full_next       (),
    .head_data       (recv_data),
    .head_valid      (recv_valid),
    .head_valid_next (recv_valid_next),
    .head_remains    (recv_remains),
    .pop             (recv_pop & gate_en)
  );

  assign out_room[4] = ~local_full;

  assign busy = in_valid[4] | recv_valid;
  assign wake = recv_valid;

endmodule
