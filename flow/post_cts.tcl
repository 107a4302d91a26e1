# CONSTRAINTS AFTER THE TREE

# The constraints are read again with the tree built, and the clocks then propagate
# through it, so the repair sees the real latencies at the port registers.
set ::clock_tree_built 1
read_sdc $::env(BROOKITE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FREE CLOCK ROOT

source [file join $::env(PROJECT_DIR) flow clock_root.tcl]

# SCAN CHAINS BY CLOCK BRANCH

# The chains were stitched by place before the tree. Each chain now takes its flops leaf by leaf,
# so that neighbours share a clock branch and shift needs few hold cells.
source [file join $::env(PROJECT_DIR) flow scan_order.tcl]

# SRAM CLOCK ARRIVAL

# The SRAM inputs need about 0.4 ns of hold at the fast corner against 0.2 ns of clock to
# output, so each SRAM is clocked up to 0.55 ns ahead of its leaf, which its read path also gains.
source [file join $::env(PROJECT_DIR) flow sram_clock.tcl]
estimate_parasitics -placement

# TIMING REPAIR

repair_timing_helper
detailed_placement
check_placement -verbose
