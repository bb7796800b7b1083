// Holds a test output low outside test mode, on the kit's AND cell.
module output_hold (
  input  logic data,
  input  logic enable,
  output logic held
);

  sg13g2_and2_1 u_cell (
    .A(data),
    .B(enable),
    .X(held)
  );

endmodule
