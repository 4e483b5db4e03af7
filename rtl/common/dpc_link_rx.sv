// Link receive buffer

module dpc_link_rx
  import dpc_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_credit,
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
  logic                             push;
  logic                             take;
  logic                             active;
  logic                             active_clk;

  // Drop arriving words while in reset
  assign push = in_valid & ~rst;
  assign take = pop & head_valid;

  // Clock the buffer only in reset, on an arrival, on a take and for the credit pulse after it.
  // Every other edge would rewrite head_valid from count, which it already matches after reset.
  assign active = rst | in_valid | take | in_credit;

  // Tie the test enable low, so that scan insertion joins it to scan_en
  dpc_clock_gate u_activity_gate (
    .clk_in      (clk),
    .enable      (active),
    .test_enable (1'b0),
    .clk_out     (active_clk)
  );

  // Store words straight from the port, on the free-running clock, since synthesis gates each entry by
  // its write enable and a gate behind the activity gate would lengthen the clock path
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (push && write_ptr == PTR_BITS'(i)) begin
        entry[i] <= in_data;
      end
    end
  end

  // Advance pointers
  always_ff @(posedge active_clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (push) begin
      if (write_ptr == PTR_BITS'(LINK_DEPTH - 1)) begin
        write_ptr <= '0;
      end else begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge active_clk) begin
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
    if (push && !take) begin
      count_next = count + 1'b1;
    end else if (take && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge active_clk) begin
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= (count_next != '0);
      in_credit <= take;
    end
  end

  assign head_data = entry[read_ptr];

`ifndef SYNTHESIS
  // Check the sender kept to its credits, once a whole reset has been seen
  logic reset_seen;

  dpc_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (rst),
    .seen  (reset_seen)
  );

  always @(posedge clk) begin
    if (reset_seen && !rst && push && !take && count == COUNT_BITS'(LINK_DEPTH)) begin
      $error("dpc_link_rx: word arrived with the buffer full");
    end
  end
`endif

endmodule
