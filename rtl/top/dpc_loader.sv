// Code loader

module dpc_loader
  import dpc_pkg::*;
(
  input  logic             clk,
  input  logic             link_clk,
  input  logic             rst_n,

  // descriptor from the register file
  input  logic             start,
  input  logic [2:0]       start_op,
  input  logic [3:0]       start_clusters,
  input  logic [3:0]       start_quads,
  input  logic [7:0]       start_row,
  input  logic [7:0]       start_count,
  input  logic [35:0]      start_address,
  input  logic [7:0]       start_cfg_index,
  input  logic [31:0]      start_cfg_value,

  // status and events for the register file
  output logic             busy,
  output logic             active,
  output logic             queue_full,
  output logic             done,
  output logic             cluster_error,
  output logic [3:0]       error_clusters,
  output logic             result_valid,
  output logic [31:0]      result,

  // AXI manager
  output logic             read_start,
  output logic [35:0]      read_address,
  output logic [7:0]       read_last_beat,
  input  logic             read_beat_valid,
  input  logic [127:0]     read_beat_data,
  output logic             write_start,
  output logic [35:0]      write_address,
  output logic [7:0]       write_last_beat,
  output logic             write_data_valid,
  output logic [127:0]     write_data,
  input  logic             write_data_ready,
  input  logic             write_done,

  // staging buffer
  output logic             fill_enable,
  output logic             fill_half,
  output logic [7:0]       fill_row,
  output logic [127:0]     fill_data,
  output logic             send_enable,
  output logic             send_write,
  output logic             send_half,
  output logic [7:0]       send_row,
  output logic [127:0]     send_data,
  input  logic             staging_valid,
  input  logic [127:0]     staging_data,

  // cluster loader ports
  output logic [3:0][31:0] ld_i_data,
  output logic [3:0]       ld_i_valid,
  input  logic [3:0]       ld_i_credit,
  input  logic [3:0][31:0] ld_o_data,
  input  logic [3:0]       ld_o_valid,
  output logic [3:0]       ld_o_credit
);

  localparam int FIFO_DEPTH = 5;

  typedef struct packed {
    logic [2:0]  op;
    logic [3:0]  clusters;
    logic [3:0]  quads;
    logic [7:0]  row;
    logic [7:0]  count;
    logic [35:0] address;
    logic [7:0]  cfg_index;
    logic [31:0] cfg_value;
  } descriptor_t;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_DATA,
    SEND_REPLY,
    SEND_STORE,
    SEND_FINISH
  } send_state_t;

  // descriptor queue
  descriptor_t       incoming;
  descriptor_t [1:0] entry;
  logic [1:0]        entry_fill;
  logic [1:0]        entry_send;
  logic              push_ptr;
  logic              fill_ptr;
  logic              send_ptr;
  logic              push;

  // fill stage
  descriptor_t       fill_entry;
  logic              fill_waiting;
  logic              fill_staged;
  logic              fill_reading;
  logic              fill_complete;
  logic              store_ahead;

  // send stage
  descriptor_t       send_entry;
  send_state_t       send_state;
  logic              send_waiting;
  logic              send_staged;
  logic              send_cfg;
  logic              send_has_data;
  logic              send_gathers;
  logic [3:0]        send_target;
  logic [31:0]       header;
  logic [9:0]        words_last;
  logic [7:0]        staged_last_row;
  logic [9:0]        reply_last;
  logic              send_complete;
  logic [3:0]        target;
  logic [9:0]        word_index;
  logic [3:0]        pending;

  // broadcast
  logic [3:0]        tx_ready;
  logic              word_valid;
  logic [31:0]       word;
  logic              fire;
  logic              word_last;

  // replies
  logic [3:0][31:0]  rx_data;
  logic [3:0]        rx_valid;
  logic [3:0]        response_taken;
  logic [3:0]        response_error;
  logic [3:0]        rx_error_flag;
  logic              reply_expected;
  logic              reply_taken;
  logic [31:0]       reply_word;
  logic [9:0]        reply_index;
  logic [95:0]       reply_row;
  logic              store_write;

  // row reader and its FIFO
  logic              reader_start;
  logic [7:0]        reader_start_last;
  logic              reader_active;
  logic [7:0]        reader_row;
  logic [7:0]        reader_last;
  logic              reader_issue;
  logic [2:0]        reader_outstanding;
  logic [127:0]      fifo_row [FIFO_DEPTH];
  logic [2:0]        fifo_write_ptr;
  logic [2:0]        fifo_read_ptr;
  logic [2:0]        fifo_count;
  logic              fifo_pop;
  logic              row_sent;
  logic [127:0]      fifo_head;

  // Queue two descriptors; the register file refuses a START while the queue is full
  assign push = start;
  assign queue_full = (entry_fill[0] || entry_send[0]) && (entry_fill[1] || entry_send[1]);
  assign busy = (|entry_fill) || (|entry_send);

  // Hold the clock while a descriptor or a staging row is in flight
  assign active = busy || reader_active || (reader_outstanding != 3'd0) || (fifo_count != 3'd0);

  // An entry is filled, then sent, in order.
  // Entry e uses staging half e, so the fill of one descriptor runs beside the send of the one before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_fill <= '0;
      entry_send <= '0;
      push_ptr <= 1'b0;
      fill_ptr <= 1'b0;
      send_ptr <= 1'b0;
    end else begin
      if (push) begin
        entry_fill[push_ptr] <= 1'b1;
        push_ptr <= !push_ptr;
      end
      if (fill_complete) begin
        entry_fill[fill_ptr] <= 1'b0;
        entry_send[fill_ptr] <= 1'b1;
        fill_ptr <= !fill_ptr;
      end
      if (send_complete) begin
        entry_send[send_ptr] <= 1'b0;
        send_ptr <= !send_ptr;
      end
    end
  end

  // Capture the descriptor registers
  always_comb begin
    incoming.op = start_op;
    incoming.clusters = start_clusters;
    incoming.quads = start_quads;
    incoming.row = start_row;
    incoming.count = start_count;
    incoming.address = start_address;
    incoming.cfg_index = start_cfg_index;
    incoming.cfg_value = start_cfg_value;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[push_ptr] <= incoming;
    end
  end

  // Fill from AXI
  assign fill_entry = entry[fill_ptr];
  assign fill_waiting = entry_fill[fill_ptr] && !fill_reading;
  assign fill_staged = (fill_entry.op == LD_LOAD_IMEM) || (fill_entry.op == LD_LOAD_DMEM);

  // Hold the reads behind a STORE_DMEM until its last write response, since AXI4 does not order
  // a read against a write that has not been answered. An image beat holds two instruction rows,
  // a data beat one row.
  assign store_ahead = entry_send[send_ptr] && (send_entry.op == LD_STORE_DMEM);
  assign read_start = fill_waiting && fill_staged && !store_ahead;
  assign read_address = fill_entry.address;
  assign read_last_beat = (fill_entry.op == LD_LOAD_IMEM) ? {1'b0, fill_entry.count[7:1]} : fill_entry.count;

  assign fill_enable = fill_reading && read_beat_valid;
  assign fill_half = fill_ptr;
  assign fill_data = read_beat_data;
  assign fill_complete = (fill_waiting && !fill_staged) || (fill_enable && fill_row == read_last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_reading <= 1'b0;
    end else if (read_start) begin
      fill_reading <= 1'b1;
    end else if (fill_complete) begin
      fill_reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      fill_row <= 8'd0;
    end else if (fill_enable) begin
      fill_row <= fill_row + 8'd1;
    end
  end

  // Decode the descriptor at the head of the send stage
  assign send_entry = entry[send_ptr];
  assign send_waiting = entry_send[send_ptr] && (send_state == SEND_IDLE);
  assign send_staged = (send_entry.op == LD_LOAD_IMEM) || (send_entry.op == LD_LOAD_DMEM);
  assign send_cfg = (send_entry.op == LD_WCFG);
  assign send_has_data = send_staged || send_cfg;
  assign send_gathers = (send_entry.op == LD_STORE_DMEM) || (send_entry.op == LD_RSTAT);
  assign staged_last_row = (send_entry.op == LD_LOAD_IMEM) ? {1'b0, send_entry.count[7:1]} : send_entry.count;

  // Commands that read one cluster go to the lowest cluster named
  always_comb begin
    send_target = send_entry.clusters;
    if (send_gathers) begin
      send_target = send_entry.clusters & (~send_entry.clusters + 4'd1);
    end
    if (send_entry.op == 3'd0) begin
      send_target = 4'd0;
    end
  end

  // Build the command header
  always_comb begin
    header = {1'b0, send_entry.op, 28'd0};
    case (send_entry.op)
      LD_LOAD_IMEM: begin
        header[27:24] = send_entry.quads;
        header[23:16] = send_entry.row;
        header[15:8] = send_entry.count;
      end
      LD_LOAD_DMEM,
      LD_STORE_DMEM: begin
        header[25:24] = send_entry.quads[1:0];
        header[23:16] = send_entry.row;
        header[15:8] = send_entry.count;
      end
      LD_HALT,
      LD_START: begin
        header[27:24] = send_entry.quads;
      end
      LD_WCFG: begin
        header[7:0] = send_entry.cfg_index;
      end
      default: begin
      end
    endcase
  end

  // Count words after the header, and words back before the response
  always_comb begin
    case (send_entry.op)
      LD_LOAD_IMEM: words_last = {1'b0, send_entry.count, 1'b1};
      LD_LOAD_DMEM: words_last = {send_entry.count, 2'b11};
      default:      words_last = 10'd0;
    endcase
  end

  assign reply_last = (send_entry.op == LD_STORE_DMEM) ? {send_entry.count, 2'b11} : 10'd0;

  // Step through one descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (send_waiting && send_target == 4'd0) begin
            send_state <= SEND_FINISH;
          end else if (send_waiting) begin
            send_state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (fire && send_has_data) begin
            send_state <= SEND_DATA;
          end else if (fire) begin
            send_state <= SEND_REPLY;
          end
        end
        SEND_DATA: begin
          if (fire && word_index == words_last) begin
            send_state <= SEND_REPLY;
          end
        end
        SEND_REPLY: begin
          if (pending == 4'd0 && send_entry.op == LD_STORE_DMEM) begin
            send_state <= SEND_STORE;
          end else if (pending == 4'd0) begin
            send_state <= SEND_FINISH;
          end
        end
        SEND_STORE: begin
          if (write_done) begin
            send_state <= SEND_FINISH;
          end
        end
        SEND_FINISH: begin
          send_state <= SEND_IDLE;
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  assign send_complete = (send_state == SEND_FINISH);
  assign done = send_complete;
  assign send_half = send_ptr;

  always_ff @(posedge clk) begin
    if (send_waiting) begin
      target <= send_target;
      word_index <= 10'd0;
    end else if (fire && send_state == SEND_DATA) begin
      word_index <= word_index + 10'd1;
    end
  end

  // Broadcast one word to every target once each has a credit
  always_comb begin
    word = header;
    word_valid = 1'b0;
    if (send_state == SEND_HEADER) begin
      word_valid = 1'b1;
    end else if (send_state == SEND_DATA && send_cfg) begin
      word = send_entry.cfg_value;
      word_valid = 1'b1;
    end else if (send_state == SEND_DATA) begin
      word = fifo_head[32*word_index[1:0] +: 32];
      word_valid = (fifo_count != 3'd0);
    end
  end

  assign fire = word_valid && ((tx_ready | ~target) == 4'hF);
  assign word_last = (word_index[1:0] == 2'd3) || (word_index == words_last);

  // Keep the link ends on the free-running clock, so that no credit is lost when the clock of
  // the rest stops. A send or a taken word only happens while a descriptor holds that clock.
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_port
    dpc_link_tx #(
      .WIDTH (32)
    ) u_tx (
      .clk        (link_clk),
      .rst        (!rst_n),
      .data       (word),
      .send       (fire && target[cluster]),
      .ready      (tx_ready[cluster]),
      .out_data   (ld_i_data[cluster]),
      .out_valid  (ld_i_valid[cluster]),
      .out_credit (ld_i_credit[cluster])
    );

    // Every arriving word is taken at once, expected or not
    dpc_link_rx #(
      .WIDTH (32)
    ) u_rx (
      .clk        (link_clk),
      .rst        (!rst_n),
      .in_data    (ld_o_data[cluster]),
      .in_valid   (ld_o_valid[cluster]),
      .in_credit  (ld_o_credit[cluster]),
      .head_data  (rx_data[cluster]),
      .head_valid (rx_valid[cluster]),
      .pop        (rx_valid[cluster])
    );

    assign rx_error_flag[cluster] = rx_data[cluster][27];
  end

  // Collect replies.
  // The target of a STORE_DMEM or RSTAT sends its data words ahead of its response.
  assign reply_taken = reply_expected && ((rx_valid & target) != 4'd0);
  assign response_taken = rx_valid & pending & ~(reply_expected ? target : 4'd0);

  always_comb begin
    reply_word = 32'd0;
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (target[cluster]) begin
        reply_word = reply_word | rx_data[cluster];
      end
    end
  end

  assign response_error = response_taken & rx_error_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      reply_expected <= 1'b0;
    end else if (send_waiting) begin
      pending <= send_target;
      reply_expected <= send_gathers;
    end else begin
      pending <= pending & ~response_taken;
      if (reply_taken && reply_index == reply_last) begin
        reply_expected <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_waiting) begin
      reply_index <= 10'd0;
    end else if (reply_taken) begin
      reply_index <= reply_index + 10'd1;
    end
  end

  // Gather four lanes into a staging row
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (reply_taken && reply_index[1:0] == 2'(lane)) begin
        reply_row[32*lane +: 32] <= reply_word;
      end
    end
  end

  assign store_write = reply_taken && (send_entry.op == LD_STORE_DMEM) && (reply_index[1:0] == 2'd3);

  assign cluster_error = (response_error != 4'd0);
  assign error_clusters = response_error;
  assign result_valid = reply_taken && (send_entry.op == LD_RSTAT);
  assign result = reply_word;

  // Start the row reader for a broadcast, or for the AXI write of a store
  always_comb begin
    reader_start = 1'b0;
    reader_start_last = staged_last_row;
    if (send_waiting && send_staged && send_target != 4'd0) begin
      reader_start = 1'b1;
    end
    if (send_state == SEND_REPLY && pending == 4'd0 && send_entry.op == LD_STORE_DMEM) begin
      reader_start = 1'b1;
      reader_start_last = send_entry.count;
    end
  end

  assign write_start = (send_state == SEND_REPLY) && (pending == 4'd0) && (send_entry.op == LD_STORE_DMEM);
  assign write_address = send_entry.address;
  assign write_last_beat = send_entry.count;

  // Read staging rows ahead into the FIFO.
  // A slot counts as taken from its read on, and a read takes four cycles to reach the FIFO.
  // A slot freed by a pop is reused in the next cycle, which keeps the broadcast handshake out of
  // the read path and still sustains one row a cycle with five slots.
  assign reader_issue = reader_active && (reader_outstanding != 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_outstanding <= 3'd0;
    end else begin
      if (reader_start) begin
        reader_active <= 1'b1;
      end else if (reader_issue && reader_row == reader_last) begin
        reader_active <= 1'b0;
      end
      reader_outstanding <= reader_outstanding + 3'(reader_issue) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_row <= 8'd0;
      reader_last <= reader_start_last;
    end else if (reader_issue) begin
      reader_row <= reader_row + 8'd1;
    end
  end

  assign send_enable = reader_issue || store_write;
  assign send_write = store_write;
  assign send_row = store_write ? reply_index[9:2] : reader_row;
  assign send_data = {reply_word, reply_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= 3'd0;
      fifo_read_ptr <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (staging_valid) begin
        fifo_write_ptr <= (fifo_write_ptr == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= (fifo_read_ptr == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + 3'(staging_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (staging_valid) begin
      fifo_row[fifo_write_ptr] <= staging_data;
    end
  end

  assign fifo_head = fifo_row[fifo_read_ptr];
  assign row_sent = fire && (send_state == SEND_DATA) && send_staged && word_last;
  assign fifo_pop = row_sent || (write_data_valid && write_data_ready);

  // Stream stored rows to AXI
  assign write_data_valid = (send_state == SEND_STORE) && (fifo_count != 3'd0);
  assign write_data = fifo_head;

`ifndef SYNTHESIS
  // Check only once a whole reset has been seen, since registers start at any value in simulation
  logic reset_seen;

  dpc_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (!rst_n),
    .seen  (reset_seen)
  );

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(start && queue_full)) else $error("descriptor pushed into a full queue");
    end
  end
`endif

endmodule
