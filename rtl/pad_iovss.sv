// Pad ring ground pad.
(* keep *)
module pad_iovss;

  // The supply pins are joined by the layout's global connections
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
