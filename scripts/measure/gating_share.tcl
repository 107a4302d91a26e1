set share_limit 90.0
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_*}

proc fail {message} {
  puts "gating_share: FAIL $message"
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

proc is_gate_cell {cell_name} {
  foreach pattern $::gate_cells {
    if {[string match $pattern $cell_name]} { return 1 }
  }
  return 0
}

# Hierarchy of an instance name, with generate scopes kept and the register's own name dropped
proc module_of {name} {
  set cut [expr {max([string last / $name], [string last . [regsub -all {\[[^\]]*\]} $name {[x]}]])}]
  if {$cut < 0} { return "(top)" }
  return [string range $name 0 [expr {$cut - 1}]]
}

# Walks back from a clock pin through buffers and inverters. Returns "gated" or what stopped the walk.
proc clock_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "an unconnected clock pin" }
  set key [get_full_name $net]
  if {[dict exists $::seen $key]} { return [dict get $::seen $key] }
  set result ""
  if {[llength [get_ports -quiet -of_objects $net]]} { set result "the port [get_full_name [get_ports -of_objects $net]]" }
  foreach driver [get_pins -quiet -of_objects $net] {
    if {[get_property $driver direction] ni {output bidirect}} continue
    set cell [get_cells -of_objects $driver]
    set cell_name [get_property $cell ref_name]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {[is_gate_cell $cell_name]} {
      set result gated
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set result [clock_source [lindex $inputs 0]]
    } else {
      set result "$cell_name [get_full_name $cell]"
    }
  }
  if {$result eq ""} { set result "an undriven clock net $key" }
  dict set ::seen $key $result
  return $result
}

proc measure {} {
  # LOAD
  foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
  read_verilog [need_file [setting MEASURE_NETLIST]]
  link_design [setting MEASURE_TOP]

  # FLIP-FLOPS
  # Macros and pads have clocked pins too, so only the kit's standard cells are counted. The
  # spare flops (spare_*) are counted apart, and each must take its clock from a tie cell.
  set flops {}
  set spares {}
  foreach cell [all_registers -edge_triggered -cells] {
    set cell_name [get_property $cell ref_name]
    if {![string match sg13g2_* $cell_name] || [string match sg13g2_IOPad* $cell_name]} continue
    if {[string match spare_* [get_full_name $cell]]} {
      lappend spares $cell
    } else {
      lappend flops $cell
    }
  }
  if {![llength $flops]} { fail "the netlist holds no flip-flop" }

  # CLOCK SOURCES
  set ::seen {}

  # A spare flop that a revision wired into the design counts like any other flop. An unused one
  # has its clock tied low and is left out.
  set tied 0
  set wired 0
  set loose 0
  foreach cell $spares {
    set source [clock_source [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
    if {[string match "sg13g2_tielo spare_*" $source]} {
      incr tied
    } elseif {$source eq "gated" || [string match "sg13g2_IOPadIn *" $source]} {
      puts "gating_share: spare flop [get_full_name $cell] is in use, clock [expr {$source eq "gated" ? "gated" : "from $source"}]"
      lappend flops $cell
      incr wired
    } else {
      puts "gating_share: spare flop [get_full_name $cell] takes its clock from $source"
      incr loose
    }
  }
  puts "gating_share: [llength $spares] spare flops, $wired in use and counted, clock tied low on $tied"

  set gated 0
  set ungated {}
  foreach cell $flops {
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} { fail "[get_full_name $cell] has [llength $clock_pins] clock pins" }
    set source [clock_source [lindex $clock_pins 0]]
    if {$source eq "gated"} {
      incr gated
    } else {
      dict lappend ungated [module_of [get_full_name $cell]] [list [get_full_name $cell] $source]
    }
  }

  # UNGATED BY MODULE
  dict for {module entries} [lsort -dictionary -stride 2 -index 0 $ungated] {
    puts "gating_share: ungated [llength $entries] in $module"
    foreach entry [lsort -dictionary -index 0 $entries] {
      puts "gating_share:   [lindex $entry 0] (clock from [lindex $entry 1])"
    }
  }

  # VERDICT
  set total [llength $flops]
  set share [expr {100.0 * $gated / $total}]
  set verdict [expr {$share >= $::share_limit && $loose == 0 ? "PASS" : "FAIL"}]
  puts [format "gating_share: %d of %d flip-flops behind a clock gate, %.1f%% (limit %.0f%%)" \
    $gated $total $share $::share_limit]
  puts "gating_share: $verdict"
  return [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {measure} result]} {
  fail "cannot measure: [lindex [split $result \n] 0]"
}
exit $result
