source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# The SRAM clock pins' extra hold uncertainty covers the estimate's gap to extraction, which this
# step does not have, so they go back to their clock's own.
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set block [ord::get_db_block]

# EXTRACTED PARASITICS

# The repairs of the flow work on estimates. Long nets through the channels between the SRAM
# blocks came out of extraction at up to 343 fF against a 300 fF pin limit, and an SRAM mask pin
# missed hold by 3 ps, so the last round reads the routed wires' own parasitics.
set spef $::env(RESULTS_DIR)/5_eco_routed.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}
report_check_types -max_capacitance -max_slew -violators
report_worst_slack -min

# PIN SETS BEFORE THE EDITS

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]

# REPAIR

remove_fillers
global_route -start_incremental

# The extraction above is nominal, and sign-off reads 12% more capacitance at the slow corner.
repair_design -cap_margin 20 -slew_margin 20
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $terms]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 940 "ECO reroutes $rerouted nets."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas

# FILL AND SUPPLIES

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
