proc fail {message} {
  puts "hold_paths: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

proc is_hold_cell {inst} {
  string match $::hold_pattern [$inst getName]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return ""
}

# A register is free when its clock reaches the pad through buffers alone, with no clock gate.
proc clock_is_gated {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    if {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} { return 1 }
    set next [single_input $cell]
    if {$next eq ""} { return 0 }
    set net [$next getNet]
  }
  return 0
}

# SRAM pins by use, then scan, ports and registers
proc sink_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    switch -glob -- $pin {
      *_BIST_* { return sram_bist }
      *_DIN* { return sram_data }
      *_ADDR* { return sram_address }
      *_BM* { return sram_mask }
      default { return sram_control }
    }
  }
  if {$pin eq "SCD"} { return scan_shift }
  if {[string match sg13g2_IOPad* [$master getName]]} { return port }
  return register
}

set class_order {sram_data sram_address sram_mask sram_control sram_bist scan_shift port free_register register}

# LOAD

set mode [setting MEASURE_MODE]
set corner [setting MEASURE_CORNER]
set ::hold_pattern [setting MEASURE_HOLD_PATTERN]
foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
read_db [need_file [setting MEASURE_DB]]
read_sdc [need_file [setting MEASURE_SDC]]
read_spef [need_file [setting MEASURE_SPEF]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CHAINS
# A chain is a hold cell fed by another cell, with every hold cell behind it. Its sinks are the
# pins that it feeds outside the chain.

set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} { continue }
  set input [single_input $inst]
  if {$input eq ""} { fail "hold cell [$inst getName] has no single input" }
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} { continue }
  set members {}
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend members $cell
    foreach iterm [$cell getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} { continue }
        if {[is_hold_cell [$load getInst]]} {
          lappend pending [$load getInst]
        } else {
          lappend sinks $load
        }
      }
    }
  }
  lappend chains [list $inst $members $sinks]
}
set hold_cells 0
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} { incr hold_cells }
}
set chained 0
foreach chain $chains { incr chained [llength [lindex $chain 1]] }
if {$chained != $hold_cells} { fail "$hold_cells hold cells, but $chained in chains" }

# WORST HOLD PATH OF EACH CHAIN

# Path ends last only until the next timing query, so the first pass copies what each chain's
# worst path gives, and the second reads clock arrivals once the searches are done.
set records {}
foreach chain $chains {
  lassign $chain head members sinks
  set pins {}
  set class ""
  foreach sink $sinks {
    lappend pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set candidate [sink_class $sink]
    if {$class eq "" || [lsearch $class_order $candidate] < [lsearch $class_order $class]} { set class $candidate }
  }
  set worst {}
  set ends {}
  if {[llength $pins]} {
    # A chain that ends on a register, gate, SRAM or pad is timed to its sinks, and one that ends
    # on a repair buffer or gate through them, which is far slower.
    set through 0
    foreach sink $sinks {
      if {![regexp {^(sg13g2_sdf|sg13g2_slgcp|sg13g2_IOPad|RM_IHPSG13_)} [[[$sink getInst] getMaster] getName]]} {
        set through 1
      }
    }
    if {$through} {
      set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1]
    }
    foreach end $ends {
      if {[llength $worst] && [$end slack] >= [lindex $worst 0]} { continue }
      set worst [list [$end slack] [expr {[$end data_required_time] - [$end margin]}] \
        [$end data_arrival_time] [$end pin] [get_property $end startpoint]]
    }
  }
  lappend records [list $head $members $sinks $class $worst]
}

set out [open [setting MEASURE_REPORT] w]
puts $out "chain\tclass\tcells\tsinks\tendpoint\tstartpoint\tslack\tskew\tdata\tmode\tcorner"
set timed 0
foreach record $records {
  lassign $record head members sinks class worst
  if {[llength $worst]} {
    lassign $worst slack required arrival end_pin start
    incr timed
    set endpoint [get_full_name $end_pin]
    set startpoint [get_full_name $start]
    set start_cell [$start instance]
    set start_inst NULL
    if {[string first / $startpoint] >= 0} {
      set start_inst [sta::sta_to_db_inst $start_cell]
    }

    # Launch at the start register's clock pin, at the port for an input. The skew is then the
    # rest of the check: capture arrival, uncertainty and reconvergence credit, so that the slack
    # is the data delay less the skew and the hold time.
    set launch 0.0
    if {$start_inst ne "NULL"} {
      foreach candidate [get_pins -quiet -of_objects $start_cell] {
        if {[get_property $candidate is_register_clock]} {
          set launch [expr {[get_property $candidate arrival_min_rise] * 1e-9}]
        }
      }
    }
    set skew [expr {$required - $launch}]
    set data [expr {$arrival - $launch}]

    # Chains that end on logic take the class of the endpoint, then of the startpoint.
    if {$class eq "register"} {
      set end_inst [sta::sta_to_db_inst [$end_pin instance]]
      if {$end_inst ne "NULL"} {
        set end_iterm [$end_inst findITerm [get_property $end_pin lib_pin_name]]
        if {$end_iterm ne "NULL"} { set class [sink_class $end_iterm] }
      }
    }
    if {$class eq "register"} {
      if {$start_inst eq "NULL" || [string match sg13g2_IOPad* [[$start_inst getMaster] getName]]} {
        set class port
      } elseif {![clock_is_gated $start_inst]} {
        set class free_register
      }
    }
    set slack [format %.4f [expr {$slack * 1e9}]]
    set skew [format %.4f [expr {$skew * 1e9}]]
    set data [format %.4f [expr {$data * 1e9}]]
  } else {
    set endpoint -
    set startpoint -
    set slack none
    set skew none
    set data none
  }
  puts $out "[$head getName]\t$class\t[llength $members]\t[llength $sinks]\t$endpoint\t$startpoint\t$slack\t$skew\t$data\t$mode\t$corner"
}
close $out
puts "hold_paths: $mode $corner [llength $chains] chains of $hold_cells hold cells, $timed with a hold check"
