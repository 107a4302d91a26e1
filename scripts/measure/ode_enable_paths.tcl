set enable_pin c2p_en
set output_pattern {sto[*] c16o fpo}

proc fail {message} {
  puts "ode_enable_paths: FAIL $message"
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

# Tristate pad whose pad pin drives a port
proc port_pad {block port} {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_IOPadTriOut* [$master getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers in the fan-in of a pin, found through the netlist up to a register or a port
proc fanin_registers {iterm} {
  set found {}
  set seen {}
  set waiting [list $iterm]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    set net [$current getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found [string map {\\ ""} [$inst getName]]
      continue
    }
    if {[string match sg13g2_IOPad* [$master getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend waiting $input }
    }
  }
  return $found
}

proc measure {} {
  global enable_pin output_pattern
  set corner [setting MEASURE_CORNER]
  set database [need_file [setting MEASURE_DB]]
  set spef [need_file [setting MEASURE_SPEF]]
  set sdc [need_file [setting MEASURE_SDC]]

  # LOAD
  foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
  read_db $database
  read_sdc $sdc
  read_spef $spef
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set block [ord::get_db_block]
  set ode [get_ports -quiet ode]
  if {![llength $ode]} { fail "the design has no ode port" }

  # EACH OUTPUT
  set outputs [get_ports -quiet $output_pattern]
  if {[llength $outputs] != 34} { fail "expected 34 stream, c16o and fpo ports, found [llength $outputs]" }
  set failed 0
  foreach port [lsort -dictionary [lmap port $outputs {get_full_name $port}]] {
    set pad [port_pad $block [get_ports $port]]
    if {$pad eq ""} {
      puts "ode_enable_paths: $port has no tristate pad"
      incr failed
      continue
    }
    set enable [get_pins [$pad getName]/$enable_pin]

    # The ode bound to the enable pin
    set bound [find_timing_paths -from $ode -to $enable -path_delay max]
    if {![llength $bound]} {
      puts "ode_enable_paths: $port has no timed path from ode to [$pad getName]/$enable_pin"
      incr failed
      continue
    }
    set bound_slack [get_property [lindex $bound 0] slack]

    # The enable flop through the enable pin to the port
    set registers [fanin_registers [$pad findITerm $enable_pin]]
    if {![llength $registers]} {
      set verdict [expr {$bound_slack >= 0 ? "met" : "missed"}]
      puts [format "ode_enable_paths: %s %-8s enable from ode alone, bound slack %.3f ns, %s" \
        $corner $port $bound_slack $verdict]
      if {$bound_slack < 0} { incr failed }
      continue
    }
    set paths [find_timing_paths -through $enable -to [get_ports $port] -path_delay max -group_path_count 100 \
      -endpoint_path_count 100]
    set timed {}
    foreach path $paths {
      if {[get_property $path startpoint_clock] eq "NULL"} continue
      set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      if {$start in $registers} { lappend timed $path }
    }
    if {![llength $timed]} {
      puts "ode_enable_paths: $port has no timed path from its enable flop ([join $registers {, }]) through [$pad getName]/$enable_pin"
      incr failed
      continue
    }
    set worst [lindex $timed 0]
    foreach path $timed {
      if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_cells -of_objects [get_property $worst startpoint]]]
    set verdict [expr {$slack >= 0 && $bound_slack >= 0 ? "met" : "missed"}]
    puts [format "ode_enable_paths: %s %-8s enable from %s, arrival %.3f ns, slack %.3f ns, ode bound slack %.3f ns, %s" \
      $corner $port $start [get_property [lindex [get_property $worst points] end] arrival] $slack $bound_slack $verdict]
    if {$verdict ne "met"} { incr failed }
  }

  # VERDICT
  if {$failed} {
    puts "ode_enable_paths: $corner FAIL $failed of [llength $outputs] outputs"
    return 1
  }
  puts "ode_enable_paths: $corner PASS [llength $outputs] outputs"
  return 0
}

if {[catch {measure} result]} {
  fail "cannot measure: [lindex [split $result \n] 0]"
}
exit $result
