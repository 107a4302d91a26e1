// Buffer at the scan-out tap of an input stream.
module scan_point (
  input  logic a,
  output logic y
);

  sg13g2_buf_1 u_cell (
    .A (a),
    .X (y)
  );

endmodule
