// Scan output selector, one kit multiplexer, so that test_mode reaches every term.
module scan_mux (
  input  logic stream,
  input  logic scan,
  input  logic test_mode,
  output logic y
);

  sg13g2_mux2_1 u_cell (
    .A0 (stream),
    .A1 (scan),
    .S  (test_mode),
    .X  (y)
  );

endmodule
