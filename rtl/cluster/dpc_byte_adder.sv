// Element-pair byte adder

module dpc_byte_adder (
  input  logic       clk,
  input  logic       rst,
  input  logic       execute,
  input  logic       add,
  input  logic       subtract,
  input  logic [7:0] first,
  input  logic [7:0] second,
  output logic [7:0] result
);

  logic load;

  assign load = execute & (add | subtract);

  always_ff @(posedge clk) begin
    if (rst || load) begin
      result <= rst ? '0 : first + (second ^ {8{subtract}}) + 8'(subtract);
    end
  end

endmodule
