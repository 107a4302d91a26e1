# SCAN CHAIN STITCHING

# Chains are stitched by location once global placement has spread the flops.
set scan_stitch [file join $::env(PROJECT_DIR) flow scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  utl::warn FLW 922 "flow/scan_stitch.tcl is not in the tree yet, so the chains stay open."
}

# SPARE CELLS

# Spares come after the stitch, so their flops stay out of the chains.
source [file join $::env(PROJECT_DIR) flow spare_cells.tcl]
