proc fail {message} {
  puts "power_report: FAIL $message"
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

# Net of the netlist for a name from the activity file. Flat names may hold the divider itself.
proc netlist_net {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL"} { set net [sta::find_net [string map {/ \\/} $name]] }
  return $net
}

# Reads the nets of one scope from an activity file in SAIF: {name {T0 T1 TX TC}} and the duration in ns
proc read_activity {path scope} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $text -> count unit]} { fail "no TIMESCALE in $path" }
  if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} { fail "no DURATION in $path" }
  set scale [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  set nets {}
  set stack {}
  set wanted [split $scope /]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack $name
    } elseif {[regexp {^\(NET\s*$} $line]} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
      if {[lrange $stack 0 end-1] ne $wanted || [lindex $stack end] ne "NET"} continue
      dict set nets [regsub -all {\\(.)} $name {\1}] [list $t0 $t1 $tx $tc]
    }
  }
  if {![dict size $nets]} { fail "$path holds no net under the scope $scope" }
  return [list $nets [expr {$duration * $scale}] $scale]
}

proc measure {} {
  set test [setting MEASURE_TEST]

  # LOAD
  foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
  read_verilog [need_file [setting MEASURE_NETLIST]]
  link_design [setting MEASURE_TOP]
  read_sdc [need_file [setting MEASURE_SDC]]

  # PARASITICS
  # Without a layout only pin loads are counted, and the result lines say so.
  if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    read_spef [need_file $::env(MEASURE_SPEF)]
    puts "power_report: $test parasitics from $::env(MEASURE_SPEF)"
  } else {
    puts "power_report: $test WITHOUT PARASITICS, pin loads only"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }

  # ACTIVITY
  # The simulator records nets, not cell pins, so every pin on a net takes that net's figures.
  lassign [read_activity [need_file [setting MEASURE_ACTIVITY]] [setting MEASURE_SCOPE]] nets duration scale
  set window [expr {[setting MEASURE_TO_NS] - [setting MEASURE_FROM_NS]}]
  if {abs($duration - $window) > 0.001 * $window} { fail "$test activity covers $duration ns, the window $window ns" }
  set annotated 0
  set missing {}
  set records {}
  dict for {name record} $nets {
    set net [netlist_net $name]
    if {$net eq "NULL"} { lappend missing $name; continue }
    lassign $record t0 t1 tx tc
    set density [expr {$tc / $duration}]
    set duty [expr {double($t1) / ($t0 + $t1 + $tx)}]
    foreach pin [get_pins -quiet -of_objects $net] {
      set_power_activity -pins $pin -density $density -duty $duty
      dict set records [get_full_name $pin] $record
      incr annotated
    }
  }
  # Unconnected and internal pins carry no activity of their own and are left out of the count
  set pins 0
  set unannotated {}
  foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} continue
      incr pins
      if {![dict exists $records [get_full_name $pin]]} { lappend unannotated [get_full_name $pin] }
    }
  }
  if {[llength $unannotated]} { puts "power_report: $test not annotated, for example [lrange $unannotated 0 4]" }
  set coverage [expr {100.0 * $annotated / max($pins, 1)}]
  puts [format "power_report: %s window %.0f ns, %d of %d pins annotated (%.1f%%), %d nets not in the netlist" \
    $test $duration $annotated $pins $coverage [llength $missing]]
  if {$coverage < 95.0} { fail "$test activity reaches only [format %.1f $coverage]% of the pins" }

  # POWER BY GROUP
  sta::with_output_to_variable text { report_power -digits 6 }
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      fail "$test power report has no figure for $group"
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  puts [format "power_report: %s standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW, pads %.4f mW" \
    $test [expr {$cells * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] [expr {[dict get $groups Combinational] * 1e3}] \
    [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Pad] * 1e3}]]
  puts [format "power_report: %s cells_mw %.6f" $test [expr {$cells * 1e3}]]

  # MEMORY ENABLES
  set accessed 0
  set seen 0
  foreach cell [get_cells *] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {![string match *_MEN [get_property $pin lib_pin_name]]} continue
      incr seen
      set name [get_full_name $pin]
      if {![dict exists $records $name]} { fail "$test activity has no record of $name" }
      lassign [dict get $records $name] t0 t1 tx tc
      set state [expr {$t1 == 0 && $tx == 0 && $tc == 0 ? "idle" : "accessed"}]
      if {$state eq "accessed"} { incr accessed }
      puts [format "power_report: %s memory %s %s (high %.1f ns, unknown %.1f ns, %d toggles)" \
        $test $name $state [expr {$t1 * $scale}] [expr {$tx * $scale}] $tc]
    }
  }
  if {!$seen} { fail "the netlist holds no memory enable pin" }
  puts "power_report: $test memory_enables $seen accessed $accessed"
  return 0
}

if {[catch {measure} result]} {
  fail "cannot measure: [lindex [split $result \n] 0]"
}
exit $result
