// Tile clock roots

module dpc_clock_root (
  input  logic clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk,
  output logic apb_clk
);

  dpc_clock_mux u_core_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  dpc_clock_mux u_apb_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (apb_clk)
  );

endmodule
