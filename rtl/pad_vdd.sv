// Core supply pad.
(* keep *)
module pad_vdd;

  // The supply pins are joined by the layout's global connections
  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
