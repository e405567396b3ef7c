// Behavioural stand-in for the kit's inverter in the project's own RTL simulations.
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
