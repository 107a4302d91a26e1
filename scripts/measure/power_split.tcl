set power_report_procedures_only 1
source [file join [file dirname [info script]] power_report.tcl]

proc split_run {} {
  set run [load_run]
  set report [dict get $run report]
  set test [dict get $run test]
  set corner [dict get $run corner]
  set scene [sta::cmd_scene]

  sta::with_output_to_variable text { report_power -digits 9 }
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage] {
        if {![string is double -strict $value]} { fail "$test power report gives '$value' for $group" }
      }
      dict set groups [string tolower $group] [list [expr {$internal + $switching}] $leakage]
    }
  }
  foreach group {sequential combinational clock macro pad} {
    if {![dict exists $groups $group]} { fail "$test power report has no figure for $group" }
  }

  # One line per cell (name, master, group, dynamic and leakage power in W), one per pin on a net,
  # and the timer's own group totals for the split to add up to
  set lines [list "test $test" "corner $corner" "netlist [dict get $run netlist]" "parasitics [dict get $run spef]" \
    "activity [dict get $run activity]" "window_ns [dict get $run from] [dict get $run to]" \
    "pins_annotated [dict get $run annotated] [dict get $run pins]"]
  dict for {group figures} $groups { lappend lines "group $group [join $figures { }]" }
  set count 0
  set unmodelled 0
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    # The bond pads have no Liberty and no power of their own.
    if {[get_lib_cells -quiet */$ref] eq ""} { incr unmodelled; continue }
    set pins {}
    set outputs {}
    set registered 0
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "internal"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      lappend pins [list [get_property $pin lib_pin_name] $direction [get_full_name $net]]
      if {$direction eq "output"} { lappend outputs $pin }
      if {[get_property $pin is_register_clock]} { set registered 1 }
    }
    # The timer's groups: macros, pads, then cells whose every output is in a clock network, then
    # cells with a register or latch.
    if {[string match RM_IHPSG13_* $ref]} {
      set group macro
    } elseif {[string match sg13g2_IOPad* $ref] || [string match sg13g2_Corner* $ref] || [string match sg13g2_Filler*IO* $ref] || [string match bondpad* $ref]} {
      set group pad
    } else {
      set clocked [llength $outputs]
      foreach pin $outputs { if {![sta::is_clock $pin]} { set clocked 0 } }
      if {$clocked} {
        set group clock
      } elseif {$registered} {
        set group sequential
      } else {
        set group combinational
      }
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    lappend lines [format "cell %s %s %s %.6e %.6e" [get_full_name $cell] $ref $group [expr {$internal + $switching}] $leakage]
    foreach pin $pins { lappend lines "pin [join $pin { }]" }
    incr count
  }
  lappend lines "cells $count" "without_liberty $unmodelled" "end"
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream
  puts "power_split: $test $corner wrote $count cells to $report ($unmodelled without Liberty)"
  return 0
}

if {[catch {split_run} result]} {
  fail "cannot split: [lindex [split $result \n] 0]"
}
exit $result
