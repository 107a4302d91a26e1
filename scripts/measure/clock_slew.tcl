proc fail {message} {
  puts "clock_slew: FAIL $message"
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

# Any SDC of the project that limits slew on clock paths
proc clock_limit_in_constraints {folder} {
  set files [glob -nocomplain -directory $folder *.sdc]
  if {![llength $files]} { fail "no SDC in $folder" }
  foreach path $files {
    set stream [open $path]
    set text [read $stream]
    close $stream
    foreach line [split [string map {"\\\n" " "} $text] \n] {
      set line [string trim $line]
      if {[string match #* $line]} continue
      if {[regexp {^set_max_transition\M.*-clock_path\M} $line]} { return 1 }
    }
  }
  return 0
}

# Records each clock-path limit as the SDC sets it, then passes the command on. The global command is
# only an import of the timer's own, so both names are replaced.
set clock_limits {}
rename ::sta::set_max_transition ::sta::measure_set_max_transition
rename ::set_max_transition ""
proc ::set_max_transition {args} { uplevel 1 [list ::sta::set_max_transition {*}$args] }
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set operands [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    set value [lindex $operands 0]
    foreach clock [get_clocks -quiet [concat {*}[lrange $operands 1 end]]] {
      set name [get_name $clock]
      if {![dict exists $::clock_limits $name] || $value < [dict get $::clock_limits $name]} {
        dict set ::clock_limits $name $value
      }
    }
  }
  uplevel 1 [list ::sta::measure_set_max_transition {*}$args]
}

proc measure {} {
  set constraints [setting MEASURE_CONSTRAINTS]
  if {![file isdirectory $constraints]} { fail "no folder $constraints" }
  if {![clock_limit_in_constraints $constraints]} {
    puts "clock_slew: not limited by the SDC"
    return 0
  }
  set mode [setting MEASURE_MODE]
  set corner [setting MEASURE_CORNER]
  set database [need_file [setting MEASURE_DB]]
  set spef [need_file [setting MEASURE_SPEF]]
  set sdc [need_file [setting MEASURE_SDC]]

  # LOAD
  foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
  if {[file extension $database] eq ".def"} {
    foreach lef [setting MEASURE_LEFS] { read_lef [need_file $lef] }
    read_def $database
  } else {
    read_db $database
  }
  read_sdc $sdc
  read_spef $spef
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  if {![dict size $::clock_limits]} {
    puts "clock_slew: $mode $corner not limited by this mode's SDC"
    return 0
  }

  # CLOCK TREE PINS
  # A pad's own pin takes the board's slew from the SDC's input transition, so it is not part of the tree.
  set checked 0
  set over 0
  set worst ""
  foreach cell [get_cells *] {
    set is_pad [string match sg13g2_IOPad* [get_property $cell ref_name]]
    foreach pin [get_pins -of_objects $cell] {
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} continue
      if {$is_pad && [string tolower [get_property $pin lib_pin_name]] eq "pad"} continue
      set limit ""
      foreach clock $clocks {
        set name [get_name $clock]
        if {[dict exists $::clock_limits $name] && ($limit eq "" || [dict get $::clock_limits $name] < $limit)} {
          set limit [dict get $::clock_limits $name]
        }
      }
      if {$limit eq ""} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr checked
      if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
        set worst [list $slew $limit [get_full_name $pin]]
      }
      if {$slew > $limit} {
        incr over
        puts [format "clock_slew: %s %s over %.3f ns (limit %.3f) at %s" $mode $corner $slew $limit [get_full_name $pin]]
      }
    }
  }
  if {!$checked} { fail "$mode $corner finds no clock pin under a limited clock" }

  # VERDICT
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  lassign $worst slew limit name
  puts [format "clock_slew: %s %s %d clock pins, worst %.3f ns (limit %.3f) at %s, %d over, %s" \
    $mode $corner $checked $slew $limit $name $over $verdict]
  return [expr {$over ? 1 : 0}]
}

if {[catch {measure} result]} {
  fail "cannot measure: [lindex [split $result \n] 0]"
}
exit $result
