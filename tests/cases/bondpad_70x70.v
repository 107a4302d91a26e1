// Bond pad seen as a bare terminal in netlist simulations.
module bondpad_70x70 (
  inout pad
);

endmodule
