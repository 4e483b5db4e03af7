// Quad of four elements

module dpc_quad
  import dpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         halt,
  input  logic         advance,
  input  logic         restart,
  output logic         halted,
  output logic         done,
  output logic         active,
  output logic         finishing,
  output logic         stall_request,
  output logic [3:0]   stall_needs,
  output logic [3:0]   stall_needs_next,
  input  logic [7:0]   byte_recv_data,
  input  logic         byte_recv_valid,
  output logic         byte_recv_pop,
  output logic [7:0]   byte_send_data,
  output logic         byte_send,
  input  logic         byte_send_full,
  input  logic [31:0]  word_recv_data,
  input  logic         word_recv_valid,
  output logic         word_recv_pop,
  output logic         word_send_request,
  input  logic         word_send_full,
  output logic [31:0]  results,
  output logic [3:0]   unit_operation,
  input  logic [31:0]  alu_result,
  input  logic [31:0]  bmu_result,
  input  logic         imem_write,
  input  logic [7:0]   imem_address,
  input  logic [63:0]  imem_write_data,
  input  logic         dmem_enable,
  input  logic         dmem_write,
  input  logic [7:0]   dmem_address,
  input  logic [127:0] dmem_write_data,
  output logic [127:0] dmem_read_data
);

  // Sequencer state
  logic         fetch_zero;
  logic         decode_zero;
  logic         running;
  logic         running_next;
  logic [7:0]   fetch_address;
  logic [7:0]   fetch_next;
  logic         fetch_read;
  logic         decode;
  logic         execute;

  // Decoded quad controls
  logic [19:0]  controls_next;
  logic [19:0]  controls;
  logic         adder0_add;
  logic         adder0_subtract;
  logic         adder1_add;
  logic         adder1_subtract;
  logic         data_read;
  logic         data_write;
  logic         data_pointer;
  logic         send_word;
  logic         sleep;
  logic         decode_sleep;
  logic         send_byte;
  logic [3:0]   send_byte_select;
  logic [3:0]   unit_op;
  logic         reads_byte;
  logic         reads_word;
  logic [3:0]   needs_decoded;

  // Data path
  logic [63:0]  instruction;
  logic [3:0][15:0] element_instruction;
  logic [3:0][7:0] element_result;
  logic [3:0][31:0] element_store;
  logic [1:0][7:0] adder_result;
  logic [7:0]   pointer;
  logic [7:0]   read_address;
  logic         read_pending;
  logic         data_load;
  logic [127:0] data_register;
  logic         data_read_issue;
  logic         data_write_issue;

  // Memory ports
  logic         imem_enable_port;
  logic         imem_write_port;
  logic [7:0]   imem_address_port;
  logic         dmem_enable_port;
  logic         dmem_write_port;
  logic [7:0]   dmem_address_port;
  logic [127:0] dmem_write_data_port;

  assign element_instruction = instruction;
  assign execute = running & advance;
  assign decode = decode_zero | execute;
  assign active = ~halted & ~done;
  assign finishing = execute & sleep;

  // Step the quad state, with HALT over START and START over the program
  always_ff @(posedge clk) begin
    if (rst) begin
      halted <= 1'b1;
      fetch_zero <= 1'b0;
      decode_zero <= 1'b0;
      done <= 1'b0;
    end else if (halt) begin
      halted <= 1'b1;
      fetch_zero <= 1'b0;
      decode_zero <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      halted <= 1'b0;
      fetch_zero <= 1'b1;
      decode_zero <= 1'b0;
      done <= 1'b0;
    end else begin
      fetch_zero <= 1'b0;
      decode_zero <= fetch_zero;
      done <= (done | finishing) & ~restart;
    end
  end

  // Keep the next running state visible, since the stall of the next cycle depends on it
  always_comb begin
    if (rst || halt || start) begin
      running_next = 1'b0;
    end else begin
      running_next = (running & ~(finishing & ~restart)) | decode_zero | (done & restart);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= running_next;
    end
  end

  // Choose the fetch address. A stalled word is read again so that the memory output
  // still holds it next cycle. A sleep row in decode fetches address 0, so that word 0 is
  // decoded while the sleep row executes and row 0 can execute in the next cycle. A done
  // quad keeps word 0 decoded and reads the word after it only when a restart comes.
  assign decode_sleep = controls_next[8];

  always_comb begin
    if (fetch_zero) begin
      fetch_next = 8'd0;
    end else if (running && !advance) begin
      fetch_next = fetch_address;
    end else if (running || decode_zero) begin
      fetch_next = decode_sleep ? 8'd0 : fetch_address + 8'd1;
    end else begin
      fetch_next = sleep ? 8'd0 : 8'd1;
    end
    fetch_read = ~done | restart;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_address <= '0;
    end else if (!halted) begin
      fetch_address <= fetch_next;
    end
  end

  // Share the instruction memory with the DMA while halted
  assign imem_enable_port = halted ? imem_write : fetch_read;
  assign imem_write_port = halted & imem_write;
  assign imem_address_port = halted ? imem_address : fetch_next;

  dpc_sram_256x64 u_imem (
    .clk        (clk),
    .enable     (imem_enable_port),
    .write      (imem_write_port),
    .address    (imem_address_port),
    .write_data (imem_write_data),
    .read_data  (instruction)
  );

  // Decode the quad control fields
  always_comb begin
    controls_next[0] = (element_instruction[0][1:0] == ADD_ADD);
    controls_next[1] = (element_instruction[0][1:0] == ADD_SUB);
    controls_next[2] = (element_instruction[0][3:2] == DMEM_READ);
    controls_next[3] = (element_instruction[0][3:2] == DMEM_WRITE);
    controls_next[4] = (element_instruction[0][3:2] == DMEM_PTR);
    controls_next[5] = (element_instruction[1][1:0] == ADD_ADD);
    controls_next[6] = (element_instruction[1][1:0] == ADD_SUB);
    controls_next[7] = element_instruction[1][2];
    controls_next[8] = element_instruction[1][3];
    controls_next[9] = element_instruction[2][2];
    for (int k = 0; k < 4; k++) begin
      controls_next[10 + k] = (element_instruction[2][1:0] == 2'(k));
    end
    controls_next[17:14] = element_instruction[3][3:0];
    controls_next[18] = 1'b0;
    controls_next[19] = 1'b0;
    for (int e = 0; e < 4; e++) begin
      controls_next[18] = controls_next[18] | (element_instruction[e][11:7] == SRC_BYTE);
      controls_next[19] = controls_next[19] | (element_instruction[e][11:7] == SRC_WORD);
    end
  end

  // Reset through the load enable so that synthesis can put each register behind a clock gate
  always_ff @(posedge clk) begin
    if (rst || decode) begin
      controls <= rst ? '0 : controls_next;
    end
  end

  assign adder0_add = controls[0];
  assign adder0_subtract = controls[1];
  assign data_read = controls[2];
  assign data_write = controls[3];
  assign data_pointer = controls[4];
  assign adder1_add = controls[5];
  assign adder1_subtract = controls[6];
  assign send_word = controls[7];
  assign sleep = controls[8];
  assign send_byte = controls[9];
  assign send_byte_select = controls[13:10];
  assign unit_op = controls[17:14];
  assign reads_byte = controls[18];
  assign reads_word = controls[19];

  // Request a stall from registered state only. The cluster's stall register decides the same
  // stall a cycle ahead from the needs below, and simulation checks the two against each other.
  assign stall_request = running & ((reads_byte & ~byte_recv_valid) | (send_byte & byte_send_full) | (reads_word & ~word_recv_valid) | (send_word & word_send_full));

  // Give the switch accesses that can stall, now and after the next edge: bit 0 reads BYTE,
  // bit 1 sends a byte, bit 2 reads WORD and bit 3 sends a word. A stalled cycle keeps its word.
  assign stall_needs = {4{running}} & {send_word, reads_word, send_byte, reads_byte};

  always_comb begin
    if (decode) begin
      needs_decoded = {controls_next[7], controls_next[19], controls_next[9], controls_next[18]};
    end else begin
      needs_decoded = {send_word, reads_word, send_byte, reads_byte};
    end
    stall_needs_next = {4{running_next}} & needs_decoded;
  end

  // Elements
  for (genvar e = 0; e < 4; e++) begin : g_element
    dpc_element u_element (
      .clk          (clk),
      .rst          (rst),
      .decode       (decode),
      .instruction  (element_instruction[e][15:4]),
      .execute      (execute),
      .quad_results (element_result),
      .adder_result (adder_result[e/2]),
      .byte_data    (byte_recv_data),
      .alu_data     (alu_result[8*e +: 8]),
      .bmu_data     (bmu_result[8*e +: 8]),
      .data_lane    (data_register[32*e +: 32]),
      .word_data    (word_recv_data[8*e +: 8]),
      .result       (element_result[e]),
      .store_data   (element_store[e])
    );
  end

  // Adders on E0, E1 and on E2, E3
  dpc_byte_adder u_adder0 (
    .clk      (clk),
    .rst      (rst),
    .execute  (execute),
    .add      (adder0_add),
    .subtract (adder0_subtract),
    .first    (element_result[0]),
    .second   (element_result[1]),
    .result   (adder_result[0])
  );

  dpc_byte_adder u_adder1 (
    .clk      (clk),
    .rst      (rst),
    .execute  (execute),
    .add      (adder1_add),
    .subtract (adder1_subtract),
    .first    (element_result[2]),
    .second   (element_result[3]),
    .result   (adder_result[1])
  );

  // Drive the switches and the pair units
  assign results = element_result;
  assign byte_send = execute & send_byte;
  assign byte_recv_pop = execute & reads_byte;
  assign word_recv_pop = execute & reads_word;
  assign word_send_request = running & send_word;
  assign unit_operation = running ? unit_op : 4'd0;

  always_comb begin
    byte_send_data = '0;
    for (int k = 0; k < 4; k++) begin
      byte_send_data = byte_send_data | ({8{send_byte_select[k]}} & element_result[k]);
    end
  end

  // Step the auto-increment pointer
  assign data_read_issue = execute & data_read;
  assign data_write_issue = execute & data_write;

  always_ff @(posedge clk) begin
    if (rst || data_read_issue || data_write_issue || (execute && data_pointer)) begin
      if (rst) begin
        pointer <= '0;
      end else if (data_pointer) begin
        pointer <= element_result[0];
      end else begin
        pointer <= pointer + 8'd1;
      end
    end
  end

  // Track a read whose row is still on the memory output. During a stall the row is read
  // again, because the macro output is only valid in the cycle after a read.
  always_ff @(posedge clk) begin
    if (rst || halted) begin
      read_pending <= 1'b0;
    end else if (advance) begin
      read_pending <= data_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || data_read_issue) begin
      read_address <= rst ? '0 : pointer;
    end
  end

  // Capture the row into the data-read register
  assign data_load = read_pending & (advance | halted);

  always_ff @(posedge clk) begin
    if (rst || data_load) begin
      data_register <= rst ? '0 : dmem_read_data;
    end
  end

  // Share the data memory with the DMA while halted
  always_comb begin
    if (halted) begin
      dmem_enable_port = dmem_enable;
      dmem_write_port = dmem_write;
      dmem_address_port = dmem_address;
      dmem_write_data_port = dmem_write_data;
    end else begin
      dmem_enable_port = data_read_issue | data_write_issue | (~advance & read_pending);
      dmem_write_port = data_write_issue;
      dmem_address_port = advance ? pointer : read_address;
      dmem_write_data_port = element_store;
    end
  end

  // The DMA reaches only a halted quad's memories.
  // Synthesis reads the check in its frozen form, which keeps the cluster netlist as it was;
  // simulation checks only after a whole reset.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (halted || !(imem_write || dmem_enable));
    end
  end
`else
  logic reset_seen;

  dpc_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (rst),
    .seen  (reset_seen)
  );

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (halted || !(imem_write || dmem_enable)) else $error("dpc_quad: DMA access to a running quad");
    end
  end
`endif

  dpc_sram_256x128 u_dmem (
    .clk        (clk),
    .enable     (dmem_enable_port),
    .write      (dmem_write_port),
    .address    (dmem_address_port),
    .write_data (dmem_write_data_port),
    .read_data  (dmem_read_data)
  );

endmodule
