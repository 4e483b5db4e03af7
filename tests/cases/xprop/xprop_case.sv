// Register without a reset behind a valid output

module xprop_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic       out_ready,
  output logic [7:0] out_data
);

  logic pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // pending is never reset, so out_valid stays unknown while no input arrives
  always_ff @(posedge clk) begin
    if (in_valid) begin
      pending <= 1'b1;
      out_data <= in_data;
    end
  end

  assign out_valid = pending;

endmodule
