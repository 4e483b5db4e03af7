// Sixteen-element cluster

module dpc_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  output logic [31:0] mesh_n_word_o_data,
  output logic        mesh_n_word_o_valid,
  input  logic        mesh_n_word_o_credit,
  input  logic [31:0] mesh_n_word_i_data,
  input  logic        mesh_n_word_i_valid,
  output logic        mesh_n_word_i_credit,
  output logic [31:0] mesh_n_byte_o_data,
  output logic [3:0]  mesh_n_byte_o_valid,
  input  logic [3:0]  mesh_n_byte_o_credit,
  input  logic [31:0] mesh_n_byte_i_data,
  input  logic [3:0]  mesh_n_byte_i_valid,
  output logic [3:0]  mesh_n_byte_i_credit,

  output logic [31:0] mesh_s_word_o_data,
  output logic        mesh_s_word_o_valid,
  input  logic        mesh_s_word_o_credit,
  input  logic [31:0] mesh_s_word_i_data,
  input  logic        mesh_s_word_i_valid,
  output logic        mesh_s_word_i_credit,
  output logic [31:0] mesh_s_byte_o_data,
  output logic [3:0]  mesh_s_byte_o_valid,
  input  logic [3:0]  mesh_s_byte_o_credit,
  input  logic [31:0] mesh_s_byte_i_data,
  input  logic [3:0]  mesh_s_byte_i_valid,
  output logic [3:0]  mesh_s_byte_i_credit,

  output logic [31:0] mesh_e_word_o_data,
  output logic        mesh_e_word_o_valid,
  input  logic        mesh_e_word_o_credit,
  input  logic [31:0] mesh_e_word_i_data,
  input  logic        mesh_e_word_i_valid,
  output logic        mesh_e_word_i_credit,
  output logic [31:0] mesh_e_byte_o_data,
  output logic [3:0]  mesh_e_byte_o_valid,
  input  logic [3:0]  mesh_e_byte_o_credit,
  input  logic [31:0] mesh_e_byte_i_data,
  input  logic [3:0]  mesh_e_byte_i_valid,
  output logic [3:0]  mesh_e_byte_i_credit,

  output logic [31:0] mesh_w_word_o_data,
  output logic        mesh_w_word_o_valid,
  input  logic        mesh_w_word_o_credit,
  input  logic [31:0] mesh_w_word_i_data,
  input  logic        mesh_w_word_i_valid,
  output logic        mesh_w_word_i_credit,
  output logic [31:0] mesh_w_byte_o_data,
  output logic [3:0]  mesh_w_byte_o_valid,
  input  logic [3:0]  mesh_w_byte_o_credit,
  input  logic [31:0] mesh_w_byte_i_data,
  input  logic [3:0]  mesh_w_byte_i_valid,
  output logic [3:0]  mesh_w_byte_i_credit,

  input  logic [31:0] ld_i_data,
  input  logic        ld_i_valid,
  output logic        ld_i_credit,
  output logic [31:0] ld_o_data,
  output logic        ld_o_valid,
  input  logic        ld_o_credit,

  input  logic        pm_clk_en,
  output logic        pm_sleep_req,
  output logic        pm_idle,
  output logic        pm_wake_req
);

  logic rst;
  logic gclk;
  logic gate_en;

  // Mesh links by direction: 0 N, 1 S, 2 E, 3 W
  logic [3:0][31:0] word_i_data;
  logic [3:0]       word_i_valid;
  logic [3:0]       word_i_credit;
  logic [3:0][31:0] word_o_data;
  logic [3:0]       word_o_valid;
  logic [3:0]       word_o_credit;
  logic [3:0][31:0] byte_i_data;
  logic [3:0][3:0]  byte_i_valid;
  logic [3:0][3:0]  byte_i_credit;
  logic [3:0][31:0] byte_o_data;
  logic [3:0][3:0]  byte_o_valid;
  logic [3:0][3:0]  byte_o_credit;

  // Byte switches by quad
  logic [3:0][3:0][7:0] switch_i_data;
  logic [3:0][3:0]      switch_i_valid;
  logic [3:0][3:0]      switch_i_credit;
  logic [3:0][3:0][7:0] switch_o_data;
  logic [3:0][3:0]      switch_o_valid;
  logic [3:0][3:0]      switch_o_credit;
  logic [3:0][7:0]      byte_send_data;
  logic [3:0]           byte_send;
  logic [3:0]           byte_send_full;
  logic [3:0]           byte_send_full_next;
  logic [3:0][7:0]      byte_recv_data;
  logic [3:0]           byte_recv_valid;
  logic [3:0]           byte_recv_valid_next;
  logic [3:0]           byte_recv_remains;
  logic [3:0]           byte_recv_pop;
  logic [3:0]           byte_busy;
  logic [3:0]           byte_wake;

  // Word switch C port
  logic [31:0] word_send_data;
  logic        word_send;
  logic        word_send_full;
  logic        word_send_full_next;
  logic [31:0] word_recv_data;
  logic        word_recv_valid;
  logic        word_recv_valid_next;
  logic        word_recv_remains;
  logic        word_recv_pop;
  logic        word_busy;
  logic        word_wake;

  // Quads
  logic [3:0]       quad_halted;
  logic [3:0]       quad_done;
  logic [3:0]       quad_active;
  logic [3:0]       quad_finishing;
  logic [3:0]       quad_halt;
  logic [3:0]       quad_start;
  logic [3:0]       stall_request;
  logic [3:0][3:0]  stall_needs;
  logic [3:0][3:0]  stall_needs_next;
  logic [3:0]       quad_word_pop;
  logic [3:0]       word_send_request;
  logic [3:0][31:0] quad_results;
  logic [3:0][3:0]  unit_operation;
  logic [3:0]       quad_advance;
  logic [1:0]       pair_advance;
  logic             switch_advance;
  logic             restart;
  logic             send_collision;
  logic             send_conflict;
  logic             send_conflict_clear;

  // Pair units
  logic [1:0][31:0] alu_result;
  logic [1:0]       alu_busy;
  logic [1:0][31:0] bmu_result;
  logic [1:0]       bmu_busy;

  // DMA
  logic [3:0]           imem_write;
  logic [7:0]           imem_address;
  logic [63:0]          imem_write_data;
  logic [3:0]           dmem_enable;
  logic                 dmem_write;
  logic [7:0]           dmem_address;
  logic [127:0]         dmem_write_data;
  logic [3:0][127:0]    dmem_read_data;
  logic [3:0][14:0]     byte_route;
  logic [3:0][4:0][4:0] byte_select;
  logic [14:0]          word_route;
  logic [4:0][4:0]      word_select;
  logic [31:0]          seed;
  logic                 seed_write;
  logic                 dma_busy;
  logic                 dma_wake;

  // Register the reset once more before use
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  dpc_cluster_clock u_clock (
    .clk       (clk),
    .rst       (rst),
    .pm_clk_en (pm_clk_en),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .gclk      (gclk),
    .gate_en   (gate_en)
  );

  // Gather the mesh ports by direction
  assign word_i_data = {mesh_w_word_i_data, mesh_e_word_i_data, mesh_s_word_i_data, mesh_n_word_i_data};
  assign word_i_valid = {mesh_w_word_i_valid, mesh_e_word_i_valid, mesh_s_word_i_valid, mesh_n_word_i_valid};
  assign word_o_credit = {mesh_w_word_o_credit, mesh_e_word_o_credit, mesh_s_word_o_credit, mesh_n_word_o_credit};
  assign byte_i_data = {mesh_w_byte_i_data, mesh_e_byte_i_data, mesh_s_byte_i_data, mesh_n_byte_i_data};
  assign byte_i_valid = {mesh_w_byte_i_valid, mesh_e_byte_i_valid, mesh_s_byte_i_valid, mesh_n_byte_i_valid};
  assign byte_o_credit = {mesh_w_byte_o_credit, mesh_e_byte_o_credit, mesh_s_byte_o_credit, mesh_n_byte_o_credit};

  assign {mesh_w_word_i_credit, mesh_e_word_i_credit, mesh_s_word_i_credit, mesh_n_word_i_credit} = word_i_credit;
  assign {mesh_w_word_o_data, mesh_e_word_o_data, mesh_s_word_o_data, mesh_n_word_o_data} = word_o_data;
  assign {mesh_w_word_o_valid, mesh_e_word_o_valid, mesh_s_word_o_valid, mesh_n_word_o_valid} = word_o_valid;
  assign {mesh_w_byte_i_credit, mesh_e_byte_i_credit, mesh_s_byte_i_credit, mesh_n_byte_i_credit} = byte_i_credit;
  assign {mesh_w_byte_o_data, mesh_e_byte_o_data, mesh_s_byte_o_data, mesh_n_byte_o_data} = byte_o_data;
  assign {mesh_w_byte_o_valid, mesh_e_byte_o_valid, mesh_s_byte_o_valid, mesh_n_byte_o_valid} = byte_o_valid;

  // Give byte link j of every edge to byte switch j
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int d = 0; d < 4; d++) begin
        switch_i_data[q][d] = byte_i_data[d][8*q +: 8];
        switch_i_valid[q][d] = byte_i_valid[d][q];
        switch_o_credit[q][d] = byte_o_credit[d][q];
        byte_i_credit[d][q] = switch_i_credit[q][d];
        byte_o_data[d][8*q +: 8] = switch_o_data[q][d];
        byte_o_valid[d][q] = switch_o_valid[q][d];
      end
    end
  end

  // Stall every quad and unit together, from copies of one register decided a cycle ahead
  dpc_stall #(
    .COPIES (7)
  ) u_stall (
    .clk                  (clk),
    .gate_en              (gate_en),
    .needs                (stall_needs),
    .needs_next           (stall_needs_next),
    .byte_recv_valid_next (byte_recv_valid_next),
    .byte_send_full_next  (byte_send_full_next),
    .word_recv_valid_next (word_recv_valid_next),
    .word_send_full_next  (word_send_full_next),
    .advance              ({switch_advance, pair_advance, quad_advance})
  );

`ifndef SYNTHESIS
  // Check every copy against the stall decoded from the current state, after a whole reset
  logic reset_seen;

  dpc_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (rst),
    .seen  (reset_seen)
  );

  always @(posedge clk) begin
    if (!rst && reset_seen && ({switch_advance, pair_advance, quad_advance} != {7{~(|stall_request)}})) begin
      $error("dpc_cluster: stall register %b differs from the stall requests %b",
             ~{switch_advance, pair_advance, quad_advance}, stall_request);
    end
  end
`endif

  // Restart the quads in the cycle in which the last running one executes its sleep row or later,
  // when data that a running quad can take outlasts that cycle's reads. A byte for a halted quad
  // waits for that quad.
  assign restart = ~(|(quad_active & ~quad_finishing)) & (word_recv_remains | (|(byte_recv_remains & ~quad_halted)));

  // Quads
  for (genvar q = 0; q < 4; q++) begin : g_quad
    dpc_quad u_quad (
      .clk               (gclk),
      .rst               (rst),
      .start             (quad_start[q]),
      .halt              (quad_halt[q]),
      .advance           (quad_advance[q]),
      .restart           (restart),
      .halted            (quad_halted[q]),
      .done              (quad_done[q]),
      .active            (quad_active[q]),
      .finishing         (quad_finishing[q]),
      .stall_request     (stall_request[q]),
      .stall_needs       (stall_needs[q]),
      .stall_needs_next  (stall_needs_next[q]),
      .byte_recv_data    (byte_recv_data[q]),
      .byte_recv_valid   (byte_recv_valid[q]),
      .byte_recv_pop     (byte_recv_pop[q]),
      .byte_send_data    (byte_send_data[q]),
      .byte_send         (byte_send[q]),
      .byte_send_full    (byte_send_full[q]),
      .word_recv_data    (word_recv_data),
      .word_recv_valid   (word_recv_valid),
      .word_recv_pop     (quad_word_pop[q]),
      .word_send_request (word_send_request[q]),
      .word_send_full    (word_send_full),
      .results           (quad_results[q]),
      .unit_operation    (unit_operation[q]),
      .alu_result        (alu_result[q/2]),
      .bmu_result        (bmu_result[q/2]),
      .imem_write        (imem_write[q]),
      .imem_address      (imem_address),
      .imem_write_data   (imem_write_data),
      .dmem_enable       (dmem_enable[q]),
      .dmem_write        (dmem_write),
      .dmem_address      (dmem_address),
      .dmem_write_data   (dmem_write_data),
      .dmem_read_data    (dmem_read_data[q])
    );
  end

  // Pair units, with A from the even quad and B from the odd one
  for (genvar p = 0; p < 2; p++) begin : g_pair
    dpc_alu u_alu (
      .clk        (gclk),
      .rst        (rst),
      .advance    (pair_advance[p]),
      .operation  (unit_operation[2*p]),
      .operand_a  (quad_results[2*p]),
      .operand_b  (quad_results[2*p+1]),
      .seed       (seed[16*p +: 16]),
      .seed_write (seed_write),
      .result     (alu_result[p]),
      .busy       (alu_busy[p])
    );

    dpc_bmu u_bmu (
      .clk       (gclk),
      .rst       (rst),
      .advance   (pair_advance[p]),
      .operation (unit_operation[2*p+1]),
      .operand_a (quad_results[2*p]),
      .operand_b (quad_results[2*p+1]),
      .result    (bmu_result[p]),
      .busy      (bmu_busy[p])
    );
  end

  // Send the lowest requesting quad's word into the C input
  always_comb begin
    word_send_data = quad_results[3];
    for (int q = 2; q >= 0; q--) begin
      if (word_send_request[q]) begin
        word_send_data = quad_results[q];
      end
    end
  end

  assign word_send = switch_advance & (|word_send_request);
  assign word_recv_pop = |quad_word_pop;
  assign send_collision = switch_advance & ($countones(word_send_request) > 1);

  // Keep SEND_CONFLICT until the status word is read. A collision in the cycle of the read wins over the clear.
  always_ff @(posedge gclk) begin
    if (rst) begin
      send_conflict <= 1'b0;
    end else if (send_collision) begin
      send_conflict <= 1'b1;
    end else if (send_conflict_clear) begin
      send_conflict <= 1'b0;
    end
  end

  // Byte switches
  for (genvar q = 0; q < 4; q++) begin : g_byte_switch
    dpc_byte_switch u_byte_switch (
      .clk             (clk),
      .gclk            (gclk),
      .rst             (rst),
      .gate_en         (gate_en),
      .route           (byte_route[q]),
      .select          (byte_select[q]),
      .link_i_data     (switch_i_data[q]),
      .link_i_valid    (switch_i_valid[q]),
      .link_i_credit   (switch_i_credit[q]),
      .link_o_data     (switch_o_data[q]),
      .link_o_valid    (switch_o_valid[q]),
      .link_o_credit   (switch_o_credit[q]),
      .send_data       (byte_send_data[q]),
      .send            (byte_send[q]),
      .send_full       (byte_send_full[q]),
      .send_full_next  (byte_send_full_next[q]),
      .recv_data       (byte_recv_data[q]),
      .recv_valid      (byte_recv_valid[q]),
      .recv_valid_next (byte_recv_valid_next[q]),
      .recv_remains    (byte_recv_remains[q]),
      .recv_pop        (byte_recv_pop[q]),
      .busy            (byte_busy[q]),
      .wake            (byte_wake[q])
    );
  end

  // Word switch
  dpc_word_switch u_word_switch (
    .clk             (clk),
    .rst             (rst),
    .gate_en         (gate_en),
    .route           (word_route),
    .select          (word_select),
    .link_i_data     (word_i_data),
    .link_i_valid    (word_i_valid),
    .link_i_credit   (word_i_credit),
    .link_o_data     (word_o_data),
    .link_o_valid    (word_o_valid),
    .link_o_credit   (word_o_credit),
    .send_data       (word_send_data),
    .send            (word_send),
    .send_full       (word_send_full),
    .send_full_next  (word_send_full_next),
    .recv_data       (word_recv_data),
    .recv_valid      (word_recv_valid),
    .recv_valid_next (word_recv_valid_next),
    .recv_remains    (word_recv_remains),
    .recv_pop        (word_recv_pop),
    .busy            (word_busy),
    .wake            (word_wake)
  );

  // Loader port and DMA
  dpc_cluster_dma u_dma (
    .clk                 (clk),
    .gclk                (gclk),
    .rst                 (rst),
    .gate_en             (gate_en),
    .ld_i_data           (ld_i_data),
    .ld_i_valid          (ld_i_valid),
    .ld_i_credit         (ld_i_credit),
    .ld_o_data           (ld_o_data),
    .ld_o_valid          (ld_o_valid),
    .ld_o_credit         (ld_o_credit),
    .quad_halted         (quad_halted),
    .quad_done           (quad_done),
    .quad_halt           (quad_halt),
    .quad_start          (quad_start),
    .imem_write          (imem_write),
    .imem_address        (imem_address),
    .imem_write_data     (imem_write_data),
    .dmem_enable         (dmem_enable),
    .dmem_write          (dmem_write),
    .dmem_address        (dmem_address),
    .dmem_write_data     (dmem_write_data),
    .dmem_read_data      (dmem_read_data),
    .byte_route          (byte_route),
    .byte_select         (byte_select),
    .word_route          (word_route),
    .word_select         (word_select),
    .seed                (seed),
    .seed_write          (seed_write),
    .send_conflict       (send_conflict),
    .send_conflict_clear (send_conflict_clear),
    .busy                (dma_busy),
    .wake                (dma_wake)
  );

  // Report sleep, idle and wake to the top from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pm_sleep_req <= 1'b0;
      pm_idle <= 1'b0;
      pm_wake_req <= 1'b0;
    end else begin
      pm_sleep_req <= &(quad_halted | quad_done);
      pm_idle <= ~(|byte_busy) & ~word_busy & ~dma_busy & ~(|alu_busy) & ~(|bmu_busy);
      pm_wake_req <= (|byte_wake) | word_wake | dma_wake;
    end
  end

endmodule
