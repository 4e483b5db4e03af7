// Cluster clock root

module dpc_cluster_clock (
  input  logic clk,
  input  logic rst,
  input  logic pm_clk_en,
  input  logic scan_en,
  input  logic scan_mode,
  output logic gclk,
  output logic gate_en
);

  logic test_enable;

  // Keep the gated clock running in reset so the gated registers see it
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_en <= 1'b1;
    end else begin
      gate_en <= pm_clk_en;
    end
  end

  // Open the gate for scan shift only, so that timing sees the clock through it in shift mode
  // and capture follows the functional enable
  assign test_enable = scan_mode & scan_en;

  dpc_clock_gate u_root_gate (
    .clk_in      (clk),
    .enable      (gate_en),
    .test_enable (test_enable),
    .clk_out     (gclk)
  );

endmodule
