// Switch port buffer

module dpc_switch_buffer
  import dpc_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push,
  output logic             full,
  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  input  logic             pop
);

  localparam int PTR_BITS = (LINK_DEPTH > 1) ? $clog2(LINK_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(LINK_DEPTH + 1);

  logic [LINK_DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_BITS-1:0]              write_ptr;
  logic [PTR_BITS-1:0]              read_ptr;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            count_next;
  logic                             load;
  logic                             take;

  // Ignore a push when full and a pop when empty
  assign load = push & ~full;
  assign take = pop & head_valid;

  // Store entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (load && write_ptr == PTR_BITS'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (take) begin
      if (read_ptr == PTR_BITS'(LINK_DEPTH - 1)) begin
        read_ptr <= '0;
      end else begin
        read_ptr <= read_ptr + 1'b1;
      end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= (count_next != '0);
      full <= (count_next == COUNT_BITS'(LINK_DEPTH));
    end
  end

  assign head_data = entry[read_ptr];

endmodule
