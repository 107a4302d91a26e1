// Input pad as a plain buffer, so that held test pins reach the core in the equivalence check.
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule
