// Link send register and credit counter

module dpc_link_tx
  import dpc_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data,
  input  logic             send,
  output logic             ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_credit
);

  localparam int COUNT_BITS = $clog2(LINK_DEPTH + 1);

  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_next;
  logic                  spend;
  logic                  refund;
  logic                  active;
  logic                  active_clk;

  assign spend = send & ~rst;
  assign refund = out_credit & ~rst;

  // Clock the sender only in reset, on a send, on a returned credit and to end a valid pulse.
  // Every other edge would rewrite ready from the counter, which it already matches after reset.
  assign active = rst | send | out_credit | out_valid;

  // Tie the test enable low, so that scan insertion joins it to scan_en
  dpc_clock_gate u_activity_gate (
    .clk_in      (clk),
    .enable      (active),
    .test_enable (1'b0),
    .clk_out     (active_clk)
  );

  // Count credits
  always_comb begin
    credits_next = credits;
    if (spend && !refund) begin
      credits_next = credits - 1'b1;
    end else if (refund && !spend) begin
      credits_next = credits + 1'b1;
    end
  end

  // Hold the counter full and ready set in reset, so that a sender can send
  // in the first cycle after it without decoding the counter
  always_ff @(posedge active_clk) begin
    if (rst) begin
      credits <= COUNT_BITS'(LINK_DEPTH);
      ready <= 1'b1;
    end else begin
      credits <= credits_next;
      ready <= (credits_next != '0);
    end
  end

  // Drive the port from registers
  always_ff @(posedge active_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= spend;
    end
  end

  // Load the data on the free-running clock: synthesis gives it a gate of its own by its enable, and a
  // gate behind the activity gate would lengthen the clock path
  always_ff @(posedge clk) begin
    if (spend) begin
      out_data <= data;
    end
  end

`ifndef SYNTHESIS
  // Check the sender kept to its credits, once a whole reset has been seen
  logic reset_seen;

  dpc_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (rst),
    .seen  (reset_seen)
  );

  always @(posedge clk) begin
    if (reset_seen && !rst && send && !ready) begin
      $error("dpc_link_tx: send without a credit");
    end
    if (reset_seen && !rst && refund && !spend && credits == COUNT_BITS'(LINK_DEPTH)) begin
      $error("dpc_link_tx: credit returned to a full counter");
    end
  end
`endif

endmodule
