// Core ground pad.
(* keep *)
module pad_vss;

  // The supply pins are joined by the layout's global connections
  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
