// Inverter cell model

module INVx2_ASAP7_75t_R (Y, A);
  output Y;
  input A;

  assign Y = ~A;
endmodule
