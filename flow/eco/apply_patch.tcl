# The router's Tcl starts with an empty package path, so the system Tcl's path is borrowed.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "apply_patch: FAIL $message"
  exit 1
}

# Names in the patch carry no escapes, and the database's names may.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  fail "no [string tolower $kind] $name in the layout"
}

proc find_iterm {path} {
  set slash [string last / $path]
  set inst [find_object Inst [string range $path 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $path in the layout"
  }
  return $iterm
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# PATCH

set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
set patch_cells [dict get $patch cells]
set reconnects [expr {[dict exists $patch reconnect] ? [dict get $patch reconnect] : {}}]
if {![llength $patch_cells]} {
  fail "$::env(ECO_PATCH) lists no cell"
}
set rewires [expr {[dict exists $patch rewire] ? [dict get $patch rewire] : {}}]
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_2 sg13g2_sdfrbpq_1}
foreach cell $patch_cells {
  if {[dict get $cell master] ni $spare_masters} {
    fail "[dict get $cell name] is [dict get $cell master], which no cluster offers"
  }
}
puts "apply_patch: [llength $patch_cells] cells, [llength $reconnects] reconnections and [llength $rewires] rewired\
  pins in $::env(ECO_PATCH)"

# SPARE CELLS

# Cluster places come from the placement report, and a spare is free while every input is on
# its tie net and its output is open.
set stream [open $::env(SPARE_REPORT)]
set clusters [dict create]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(spare_c\d+)\s+([\d.]+)\s+([\d.]+)\s} $line -> cluster x y]} {
    dict set clusters $cluster [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $stream

set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_c\d+)_} $name -> cluster] || ![dict exists $clusters $cluster]} {
    continue
  }
  if {[[$inst getMaster] getName] ni $spare_masters} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_c*_low_* [$net getName]]} {
        set free 0
      }
    } elseif {$net ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lappend free_spares [list $name $cluster [[$inst getMaster] getName]]
  }
}
set free_spares [lsort -index 0 $free_spares]
puts "apply_patch: [llength $free_spares] free spare gates in [dict size $clusters] clusters"

# SNAPSHOT

set places_before [cell_places $block]
set pins_before [net_pins $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NETS OF THE PATCH

set next_net 0
proc new_net {} {
  global next_net
  set block [ord::get_db_block]
  while {[$block findNet eco_net_$next_net] ne "NULL"} {
    incr next_net
  }
  set net [odb::dbNet_create $block eco_net_$next_net]
  incr next_net
  return $net
}

# The old driver of a reconnected net leaves it. Where the patch still reads the old signal, as
# the net's name or as the pin, the pin gets a new net of its own.
set old_signal [dict create]
set reconnected [dict create]
foreach entry $reconnects {
  set net [find_object Net [dict get $entry net]]
  set iterm [find_iterm [dict get $entry old_driver]]
  if {[$iterm getNet] ne $net || ![$iterm isOutputSignal]} {
    fail "[dict get $entry old_driver] does not drive [dict get $entry net]"
  }
  dict set reconnected [$net getName] $iterm
}
set sources {}
foreach cell $patch_cells {
  lappend sources {*}[dict values [dict get $cell inputs]]
}
foreach entry $rewires {
  lappend sources [dict get $entry source]
}
foreach source $sources {
  if {[regexp {^net:(.+)$} $source -> name]} {
    set net_name [[find_object Net $name] getName]
    if {[dict exists $reconnected $net_name]} {
      dict set old_signal $net_name 1
    }
  } elseif {[regexp {^pin:(.+)$} $source -> path]} {
    set iterm [find_iterm $path]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $reconnected [$net getName]]} {
      dict set old_signal [$net getName] 1
    }
  }
}
set old_nets [dict create]
dict for {net_name iterm} $reconnected {
  $iterm disconnect
  if {[dict exists $old_signal $net_name]} {
    set net [new_net]
    $iterm connect $net
    dict set old_nets $net_name $net
    puts "apply_patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps its signal on [$net getName]"
  }
}

# Each patch cell drives the net that it takes over, or a new one.
set output_nets [dict create]
foreach entry $reconnects {
  if {![regexp {^cell:(.+)$} [dict get $entry new_driver] -> cell_name]} {
    fail "new driver [dict get $entry new_driver] is not a patch cell"
  }
  if {[dict exists $output_nets $cell_name]} {
    fail "$cell_name would drive two nets"
  }
  dict set output_nets $cell_name [find_object Net [dict get $entry net]]
}
foreach cell $patch_cells {
  set cell_name [dict get $cell name]
  if {![dict exists $output_nets $cell_name]} {
    dict set output_nets $cell_name [new_net]
  }
}

proc source_net {source} {
  global output_nets old_nets
  if {[regexp {^cell:(.+)$} $source -> cell_name]} {
    if {![dict exists $output_nets $cell_name]} {
      fail "$source is no patch cell"
    }
    return [dict get $output_nets $cell_name]
  }
  if {[regexp {^net:(.+)$} $source -> name]} {
    set net [find_object Net $name]
  } elseif {[regexp {^pin:(.+)$} $source -> path]} {
    set iterm [find_iterm $path]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net]
      $iterm connect $net
    }
  } else {
    fail "cannot read the source $source"
  }
  if {[dict exists $old_nets [$net getName]]} {
    return [dict get $old_nets [$net getName]]
  }
  return $net
}

# CHOICE OF SPARES

# A cell goes to the nearest cluster, by Manhattan distance from the centroid of its near pins,
# or else of the drivers and loads it connects to. Cells that only connect to other patch cells
# wait until those are placed. Ties go to the lower cluster and spare name.
proc anchor_points {cell} {
  global chosen block reconnected other_pins output_nets
  set points {}
  if {[dict exists $cell near]} {
    foreach path [dict get $cell near] {
      lappend points [iterm_xy [find_iterm $path]]
    }
    if {[llength $points]} {
      return $points
    }
  }
  dict for {pin source} [dict get $cell inputs] {
    if {[regexp {^cell:(.+)$} $source -> other]} {
      if {[dict exists $chosen $other]} {
        set inst [$block findInst [dict get $chosen $other]]
        lappend points [iterm_xy [$inst findITerm [dict get $other_pins $other]]]
      }
      continue
    }
    set net [source_net $source]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [iterm_xy $iterm]
      }
    }
  }
  set cell_name [dict get $cell name]
  dict for {net_name iterm} $reconnected {
    set net [$block findNet $net_name]
    if {[dict get $output_nets $cell_name] eq $net} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend points [iterm_xy $load]
        }
      }
    }
  }
  return $points
}

set chosen [dict create]
set other_pins [dict create]
foreach cell $patch_cells {
  dict set other_pins [dict get $cell name] [dict get $cell output_pin]
}
set used [dict create]
set choices {}
set waiting $patch_cells
while {[llength $waiting]} {
  set still_waiting {}
  foreach cell $waiting {
    set points [anchor_points $cell]
    if {![llength $points]} {
      lappend still_waiting $cell
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centroid_x [expr {$sum_x / [llength $points]}]
    set centroid_y [expr {$sum_y / [llength $points]}]
    set candidates {}
    foreach spare $free_spares {
      lassign $spare spare_name cluster master
      if {$master ne [dict get $cell master] || [dict exists $used $spare_name]} {
        continue
      }
      lassign [dict get $clusters $cluster] cluster_x cluster_y
      lappend candidates [list [expr {abs($cluster_x - $centroid_x) + abs($cluster_y - $centroid_y)}] \
        $cluster $spare_name]
    }
    set best [lindex [lsort -integer -index 0 [lsort -index 1 [lsort -index 2 $candidates]]] 0]
    if {![llength $best]} {
      fail "no free [dict get $cell master] is left for [dict get $cell name]"
    }
    lassign $best distance cluster spare_name
    dict set used $spare_name 1
    dict set chosen [dict get $cell name] $spare_name
    lappend choices [list [dict get $cell name] $spare_name $cluster $centroid_x $centroid_y $distance]
  }
  if {[llength $still_waiting] == [llength $waiting]} {
    fail "no place can be found for [join [lmap cell $waiting {dict get $cell name}] {, }]"
  }
  set waiting $still_waiting
}

# REWIRING

# The spares and their tie nets are dont_touch, which the database enforces on every edit, so
# the mark is lifted for the edit and set again after it.
foreach cell $patch_cells {
  set cell_name [dict get $cell name]
  set inst [$block findInst [dict get $chosen $cell_name]]
  $inst setDoNotTouch 0
  dict for {pin source} [dict get $cell inputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      fail "[$inst getName] ([[$inst getMaster] getName]) has no input $pin"
    }
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    set net [source_net $source]
    set mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $mark
  }
  set output [$inst findITerm [dict get $cell output_pin]]
  if {$output eq "NULL" || ![$output isOutputSignal]} {
    fail "[$inst getName] has no output [dict get $cell output_pin]"
  }
  $output connect [dict get $output_nets $cell_name]
  $inst setDoNotTouch 1
}

# Rewired loads move to their new signal. Clock and reset nets may carry dont_touch, which is
# lifted for the edit as for the ties.
foreach entry $rewires {
  set iterm [find_iterm [dict get $entry pin]]
  if {[$iterm isOutputSignal]} {
    fail "[dict get $entry pin] is an output and cannot be rewired"
  }
  set old_net [$iterm getNet]
  set new_net [source_net [dict get $entry source]]
  foreach net [list $old_net $new_net] {
    if {$net ne "NULL"} {
      dict set touched_marks [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 0
    }
  }
  # A spare that an earlier revision wired keeps its dont_touch, so it is lifted for the edit.
  set inst [$iterm getInst]
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new_net
  $inst setDoNotTouch $inst_mark
}
if {[info exists touched_marks]} {
  dict for {net_name mark} $touched_marks {
    [$block findNet $net_name] setDoNotTouch $mark
  }
}
puts "apply_patch: [llength $rewires] load pins rewired"

# A spare that an earlier revision used and this one no longer needs goes back to its tie net
# with its output open, as placement left it.
set released [expr {[dict exists $patch release] ? [dict get $patch release] : {}}]
foreach spare_name $released {
  set inst [find_object Inst $spare_name]
  regexp {^(spare_c\d+)_} $spare_name -> cluster
  set tie_net NULL
  set tie_loads 99
  foreach net [$block getNets] {
    if {[string match ${cluster}_low_* [$net getName]] && [llength [$net getITerms]] < $tie_loads} {
      set tie_net $net
      set tie_loads [llength [$net getITerms]]
    }
  }
  if {$tie_net eq "NULL" || $tie_loads > 8} {
    fail "no tie net of $cluster has room for $spare_name"
  }
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie_net setDoNotTouch 1
  $inst setDoNotTouch 1
  puts "apply_patch: $spare_name released to [$tie_net getName]"
}

# Every net whose pins changed loses its wires, and no other.
set pins_after [net_pins $block]
set touched {}
dict for {net_name terms} $pins_after {
  if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $terms} {
    lappend touched $net_name
  }
}
dict for {net_name terms} $pins_before {
  if {![dict exists $pins_after $net_name]} {
    fail "net $net_name was removed"
  }
}
set touched [lsort $touched]
foreach net_name $touched {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "apply_patch: [llength $touched] nets touched: [join $touched { }]"

# ROUTING

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  {*}$::env(ECO_DETAILED_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

set unrouted {}
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}
if {[llength $unrouted]} {
  fail "unrouted after the ECO: [join $unrouted { }]"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_0_eco_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "apply_patch: $violations routing violations left"
if {$violations} {
  fail "the router left $violations violations ($::env(REPORTS_DIR)/6_0_eco_drc.rpt)"
}

# FROZEN CELLS

set places_after [cell_places $block]
set changes {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend changes "$name removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend changes "$name was $place, is [dict get $places_after $name]"
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend changes "$name added ($place)"
  }
}
puts "apply_patch: [dict size $places_before] cells before, [dict size $places_after] after, [llength $changes] changed"
if {[llength $changes]} {
  foreach change [lrange $changes 0 19] {
    puts "apply_patch: $change"
  }
  fail "cells were added, moved, resized or removed"
}

# TIMING OF THE NEW CELLS

set spef $::env(RESULTS_DIR)/6_0_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}
set timing_faults 0
set timing_lines {}
foreach choice $choices {
  lassign $choice cell_name spare_name
  set pin [get_pins $spare_name/[dict get $other_pins $cell_name]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  lappend timing_lines [format "%-10s %-24s %10s %10s" $cell_name $spare_name $setup $hold]
  foreach slack [list $setup $hold] {
    if {[string is double -strict $slack] && $slack < 0} {
      incr timing_faults
    }
  }
}
puts "apply_patch: patch cell, spare, setup and hold slack (ns) at its output"
foreach line $timing_lines {
  puts "apply_patch: $line"
}
report_checks -through [get_pins [lmap choice $choices {
  set cell_name [lindex $choice 0]
  string cat [lindex $choice 1]/[dict get $other_pins $cell_name]
}]] -path_delay min_max -format full_clock_expanded

# REPORT

# The spare's name leads each line of the spares report, which the spare check reads. The nets of
# the change that carry a signal are listed once more for the slack measurement.
file mkdir [file dirname $::env(ECO_SPARES_REPORT)]
set stream [open $::env(ECO_SPARES_REPORT) w]
puts $stream [format "%-24s %-16s %-10s %9s %9s %9s %9s %-16s %9s %s" \
  spare master cluster cluster_x cluster_y spare_x spare_y patch_cell distance tied]
foreach choice $choices {
  lassign $choice cell_name spare_name cluster centroid_x centroid_y distance
  set inst [$block findInst $spare_name]
  lassign [dict get $clusters $cluster] cluster_x cluster_y
  lassign [$inst getLocation] spare_x spare_y
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_c*_low_* [$net getName]]} {
      lappend tied [[$iterm getMTerm] getName]
    }
  }
  puts $stream [format "%-24s %-16s %-10s %9.2f %9.2f %9.2f %9.2f %-16s %9.2f %s" $spare_name \
    [[$inst getMaster] getName] $cluster [expr {double($cluster_x) / $dbu}] \
    [expr {double($cluster_y) / $dbu}] [expr {double($spare_x) / $dbu}] \
    [expr {double($spare_y) / $dbu}] $cell_name [expr {double($distance) / $dbu}] \
    [expr {[llength $tied] ? [join $tied ,] : "-"}]]
}
foreach spare_name $released {
  puts $stream "released $spare_name"
}
puts $stream ""
puts $stream "touched nets ([llength $touched])"
foreach net_name $touched {
  set net [$block findNet $net_name]
  puts $stream [format "net %-44s %3d pins" $net_name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
puts $stream ""
puts $stream "setup and hold slack (ns) at the patch outputs"
foreach line $timing_lines {
  puts $stream "slack $line"
}
close $stream

set stream [open $::env(ECO_NETS_REPORT) w]
foreach net_name $touched {
  if {![string match spare_c*_low_* $net_name]} {
    puts $stream [list $net_name]
  }
}
close $stream

if {$timing_faults} {
  fail "$timing_faults slacks at the patch outputs are negative"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "apply_patch: PASS [llength $choices] spares rewired, [llength $touched] nets routed again"
