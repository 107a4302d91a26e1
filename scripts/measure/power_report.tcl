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

# Window and scope of an activity run, from the file that the activity step writes beside it
proc read_window {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set window {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {^(netlist|scope|from_ns|to_ns)\s+(\S+)$} [string trim $line] -> key value]} {
      fail "cannot read '$line' in $path"
    }
    dict set window $key $value
  }
  foreach key {netlist scope from_ns to_ns} {
    if {![dict exists $window $key]} { fail "$path gives no $key" }
  }
  return $window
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

proc milliwatts {watts} {
  return [format %.6f [expr {$watts * 1e3}]]
}

# Loads one run: Liberty, netlist, constraints, parasitics and the activity of its window, pin by pin.
# Returns the report path, the window and the activity records of the pins.
proc load_run {} {
  set report [setting MEASURE_REPORT]
  file delete $report
  set test [setting MEASURE_TEST]
  set corner [setting MEASURE_CORNER]
  set netlist [need_file [setting MEASURE_NETLIST]]
  set spef [need_file [setting MEASURE_SPEF]]
  set activity [need_file [setting MEASURE_ACTIVITY]]
  set window [read_window [need_file [setting MEASURE_WINDOW]]]
  if {[dict get $window netlist] ne $netlist} {
    fail "$test activity was recorded on [dict get $window netlist], not on $netlist"
  }

  # LOAD
  set libs [setting MEASURE_LIBS]
  foreach lib $libs { read_liberty [need_file $lib] }
  read_verilog $netlist
  link_design [setting MEASURE_TOP]
  read_sdc [need_file [setting MEASURE_SDC]]
  read_spef $spef
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }

  # ACTIVITY
  # The simulator records nets, not cell pins, so every pin on a net takes that net's figures.
  lassign [read_activity $activity [dict get $window scope]] nets duration scale
  set from [dict get $window from_ns]
  set to [dict get $window to_ns]
  set span [expr {$to - $from}]
  if {abs($duration - $span) > 0.001 * $span} { fail "$test activity covers $duration ns, the window $span ns" }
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
  # Unconnected and internal pins carry no activity of their own and are left out of the count.
  # The timer gives an unconnected pin the net NULL. The open outputs of the spare cells
  # (spare_*) are counted apart from any others.
  set pins 0
  set unannotated {}
  array set open_pins {0 0 1 0}
  foreach cell [get_cells *] {
    set spare [string match spare_* [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "internal"} continue
      if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr open_pins($spare)
        continue
      }
      incr pins
      if {![dict exists $records [get_full_name $pin]]} { lappend unannotated [get_full_name $pin] }
    }
  }
  if {[llength $unannotated]} { puts "power_report: $test not annotated, for example [lrange $unannotated 0 4]" }
  puts "power_report: $test unconnected pins left out, $open_pins(1) on spare cells and $open_pins(0) on others"
  set coverage [expr {100.0 * $annotated / max($pins, 1)}]
  puts [format "power_report: %s %s window %.0f ns, %d of %d pins annotated (%.1f%%), %d nets not in the netlist" \
    $test $corner $duration $annotated $pins $coverage [llength $missing]]
  if {$coverage < 95.0} { fail "$test activity reaches only [format %.1f $coverage]% of the pins" }

  return [dict create report $report test $test corner $corner netlist $netlist spef $spef activity $activity \
    libs $libs from $from to $to scale $scale annotated $annotated pins $pins records $records]
}

proc measure {} {
  set run [load_run]
  foreach key {report test corner netlist spef activity libs from to scale annotated pins records} {
    set $key [dict get $run $key]
  }

  # POWER BY GROUP
  sta::with_output_to_variable text { report_power -digits 6 }
  puts $text
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { fail "$test power report gives '$value' for $group" }
      }
      dict set groups $group [list [expr {$internal + $switching}] $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} { fail "$test power report has no figure for $group" }
  }
  set leakage 0.0
  set cells 0.0
  foreach group {Clock Sequential Combinational} {
    lassign [dict get $groups $group] dynamic group_leakage total
    set leakage [expr {$leakage + $group_leakage}]
    set cells [expr {$cells + $total}]
  }

  # SPARE CELLS
  # Their power, nearly all leakage, is part of the standard-cell figure and is also given on its own.
  set scene [sta::cmd_scene]
  set spare_count 0
  set spare_power 0.0
  foreach cell [get_cells -quiet spare_*] {
    set spare_power [expr {$spare_power + [lindex [sta::instance_power $cell $scene] 3]}]
    incr spare_count
  }

  # MEMORY ENABLES
  set accessed 0
  set enables {}
  foreach cell [get_cells *] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {![string match *_MEN [get_property $pin lib_pin_name]]} continue
      set name [get_full_name $pin]
      if {![dict exists $records $name]} { fail "$test activity has no record of $name" }
      lassign [dict get $records $name] t0 t1 tx tc
      set state [expr {$t1 == 0 && $tx == 0 && $tc == 0 ? "idle" : "accessed"}]
      if {$state eq "accessed"} { incr accessed }
      lappend enables [format "memory %s %s %.1f %.1f %d" $name $state [expr {$t1 * $scale}] [expr {$tx * $scale}] $tc]
    }
  }
  if {![llength $enables]} { fail "the netlist holds no memory enable pin" }

  # REPORT
  # Clock, sequential and combinational are internal and switching power, and leakage is that of
  # all standard cells, so the four add up to the standard-cell total. Macros and pads stay outside it.
  set lines [list "test $test" "corner $corner" "netlist $netlist" "parasitics $spef" "activity $activity"]
  foreach lib $libs { lappend lines "liberty $lib" }
  lappend lines "window_ns $from $to" "pins_annotated $annotated $pins"
  lappend lines "clock_mw [milliwatts [lindex [dict get $groups Clock] 0]]"
  lappend lines "sequential_mw [milliwatts [lindex [dict get $groups Sequential] 0]]"
  lappend lines "combinational_mw [milliwatts [lindex [dict get $groups Combinational] 0]]"
  lappend lines "leakage_mw [milliwatts $leakage]"
  lappend lines "standard_cells_mw [milliwatts $cells]"
  lappend lines "macro_mw [milliwatts [lindex [dict get $groups Macro] 2]]"
  lappend lines "pad_mw [milliwatts [lindex [dict get $groups Pad] 2]]"
  lappend lines "spare_cells_mw $spare_count [milliwatts $spare_power]"
  lappend lines {*}$enables "memory_enables [llength $enables] accessed $accessed" "end"
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream

  puts [format "power_report: %s %s standard cells %.4f mW (clock %.4f, sequential %.4f, combinational %.4f, leakage %.4f), macros %.4f mW, pads %.4f mW" \
    $test $corner [expr {$cells * 1e3}] [expr {[lindex [dict get $groups Clock] 0] * 1e3}] \
    [expr {[lindex [dict get $groups Sequential] 0] * 1e3}] [expr {[lindex [dict get $groups Combinational] 0] * 1e3}] \
    [expr {$leakage * 1e3}] [expr {[lindex [dict get $groups Macro] 2] * 1e3}] [expr {[lindex [dict get $groups Pad] 2] * 1e3}]]
  puts [format "power_report: %s %s spare cells %d, %.4f mW within the standard cells" \
    $test $corner $spare_count [expr {$spare_power * 1e3}]]
  puts "power_report: $test $corner memory enables [llength $enables], accessed $accessed"
  puts "power_report: $test $corner wrote $report"
  return 0
}

# Another script may source this one for its procedures alone.
if {![info exists ::power_report_procedures_only]} {
  if {[catch {measure} result]} {
    fail "cannot measure: [lindex [split $result \n] 0]"
  }
  exit $result
}
