// Switch port buffer

module dpc_switch_buffer
  import dpc_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter bit HEAD_REGISTER = 1'b0,
  parameter bit ACTIVITY_GATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push,
  output logic             full,
  output logic             full_next,
  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  output logic             head_valid_next,
  output logic             head_remains,
  input  logic             pop
);

  localparam int PTR_BITS = (LINK_DEPTH > 1) ? $clog2(LINK_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(LINK_DEPTH + 1);

  logic [LINK_DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_BITS-1:0]              write_ptr;
  logic [PTR_BITS-1:0]              read_ptr;
  logic [PTR_BITS-1:0]              read_ptr_next;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            count_next;
  logic                             last_entry;
  logic                             one_free;
  logic                             load;
  logic                             take;
  logic                             buffer_clk;

  // Ignore a push when full and a pop when empty
  assign load = push & ~full;
  assign take = pop & head_valid;

  // Clock the buffer only in reset, on a load and on a take, where it runs on the free-running
  // clock. No register changes on any other edge.
  if (ACTIVITY_GATE) begin : g_activity_gate
    dpc_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (rst | load | take),
      .test_enable (1'b0),
      .clk_out     (buffer_clk)
    );
  end else begin : g_clock
    assign buffer_clk = clk;
  end

  // Store entries on the free-running clock, since synthesis gates each entry by its write enable and a
  // gate behind the activity gate would lengthen the clock path
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (load && write_ptr == PTR_BITS'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  // Advance pointers
  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (load) begin
      if (write_ptr == PTR_BITS'(LINK_DEPTH - 1)) begin
        write_ptr <= '0;
      end else begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  assign read_ptr_next = (read_ptr == PTR_BITS'(LINK_DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (take) begin
      read_ptr <= read_ptr_next;
    end
  end

  // Track occupancy
  always_comb begin
    count_next = count;
    if (load && !take) begin
      count_next = count + 1'b1;
    end else if (take && !load) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Give the flags after the next edge as outputs, for a stall decided a cycle ahead. They are
  // decided from the count decoded ahead, so that no adder sits on that path.
  assign last_entry = (count == COUNT_BITS'(1));
  assign one_free = (count == COUNT_BITS'(LINK_DEPTH - 1));

  // Report whether an entry outlasts this cycle's pop, so that the quads can restart in the cycle of their sleep row
  assign head_remains = head_valid & ~(take & last_entry);
  assign head_valid_next = ~rst & (load | head_remains);
  assign full_next = ~rst & ~take & (full | (load & one_free));

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      full <= full_next;
    end
  end

  // Read the head through the entry multiplexer, or from a register of its own where the
  // readers are far away. The register takes the entry behind the head on a pop, and an
  // arriving entry when the buffer is empty or about to be, so it matches the entry while
  // head_valid is set.
  if (HEAD_REGISTER) begin : g_head_register
    logic [WIDTH-1:0] head;

    always_ff @(posedge clk) begin
      if (take) begin
        head <= last_entry ? push_data : entry[read_ptr_next];
      end else if (load && !head_valid) begin
        head <= push_data;
      end
    end

    assign head_data = head;
  end else begin : g_head_select
    assign head_data = entry[read_ptr];
  end

endmodule
