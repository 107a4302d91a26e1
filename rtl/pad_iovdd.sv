// Pad ring supply pad.
(* keep *)
module pad_iovdd;

  // The supply pins are joined by the layout's global connections
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
