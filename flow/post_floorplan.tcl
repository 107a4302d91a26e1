# SCAN FLOP SWAP

# The swap must come before the power grid is built.
set scan_swap [file join $::env(PROJECT_DIR) flow scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
} else {
  utl::warn FLW 921 "flow/scan_swap.tcl is not in the tree yet, so the flops stay without scan."
}
