proc fail {message} {
  puts "eco_net_slack: FAIL $message"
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

# The database net of a timer net, whose name may carry escapes that the database does not
proc db_net {net} {
  set name [get_full_name $net]
  set found [[ord::get_db_block] findNet $name]
  foreach form [list [string map {"\\" ""} $name] [string map {"[" "\\[" "]" "\\]"} $name]] {
    if {$found eq "NULL"} { set found [[ord::get_db_block] findNet $form] }
  }
  if {$found eq "NULL"} { fail "no database net for $name" }
  return $found
}

# Register, macro and port pins that a net reaches through combinational cells
proc net_endpoints {net} {
  set found {}
  set seen {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {[llength [$current getBTerms]]} { lappend found "port [$current getName]" }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} {
        lappend found "[$master getName] [[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        # An output that the mode's case analysis holds constant passes nothing on
        set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
        if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} continue
        lappend waiting [$output getNet]
      }
    }
  }
  return $found
}

# Worst slack of the paths through one net, or "" when none is timed
proc worst_slack {net kind} {
  set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set mode [setting MEASURE_MODE]
set corner [setting MEASURE_CORNER]

# In scan shift, scan_en selects every chained scan flop's scan input and test_mode holds every clock
# gate open, and the shift constraints declare the hold paths into those data inputs and gate enables
# false, which make measure-shift-false-paths proves. A net whose every endpoint is such an input
# therefore has no hold path in that mode, and at a gate enable nothing to time.
set scan_modes [expr {[info exists ::env(MEASURE_SCAN_MODES)] ? $::env(MEASURE_SCAN_MODES) : ""}]

# LOAD
foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
read_db [need_file [setting MEASURE_DB]]
read_sdc [need_file [setting MEASURE_SDC]]
read_spef [need_file [setting MEASURE_SPEF]]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# NETS OF THE CHANGE
set names {}
set stream [open [need_file [setting MEASURE_ECO_NETS]]]
foreach line [split [read $stream] "\n"] {
  set name [lindex $line 0]
  if {$name ne "" && ![string match #* $name]} { lappend names $name }
}
close $stream
if {![llength $names]} { fail "no net listed in $::env(MEASURE_ECO_NETS)" }

# SLACK THROUGH EACH NET
set failed 0
set untimed 0
set unloaded 0
set constant 0
set clock_nets 0
set crossings 0
set worst_setup ""
set worst_hold ""
foreach name $names {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts "eco_net_slack: $mode $corner $name is not in the layout"
    incr failed
    continue
  }
  set setup [worst_slack $net max]
  set hold [worst_slack $net min]
  # A crossing between clocks is bounded by a maximum delay and has its hold cut, and the worst
  # setup path shows whether the net's paths cross.
  if {$setup ne "" && $hold eq ""} {
    set path [lindex [find_timing_paths -through $net -path_delay max -group_path_count 1] 0]
    set launch [get_property -quiet $path startpoint_clock]
    set capture [get_property -quiet $path endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_full_name $launch] ne [get_full_name $capture]} {
      puts [format "eco_net_slack: %s %s %-48s setup %7.3f ns  hold cut, %s to %s crossing" \
        $mode $corner $name $setup [get_full_name $launch] [get_full_name $capture]]
      if {$setup < 0} { incr failed }
      if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
      incr crossings
      continue
    }
  }
  if {($setup eq "" || $hold eq "") && $mode in $scan_modes} {
    set endpoints [net_endpoints [db_net $net]]
    set data_inputs [llength [lsearch -all -regexp $endpoints {^sg13g2_sdf\S* D$|^sg13g2_slgcp\S* GATE$}]]
    if {[llength $endpoints] && $data_inputs == [llength $endpoints]} {
      set shown [lmap value [list $setup $hold] {expr {$value eq "" ? "untimed" : [format "%.3f ns" $value]}}]
      puts [format "eco_net_slack: %s %s %-48s setup %s  hold %s, all %d endpoints chained scan flop data inputs or gate enables" \
        $mode $corner $name {*}$shown $data_inputs]
      foreach value [list $setup $hold] kind {setup hold} {
        if {$value eq ""} continue
        if {$value < 0} { incr failed }
        set worst worst_$kind
        if {[set $worst] eq "" || $value < [set $worst]} { set $worst $value }
      }
      incr untimed
      continue
    }
  }
  if {$setup eq "" || $hold eq ""} {
    # A net that drives nothing, or that holds a constant, has no path to time.
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set values [lsort -unique [lmap pin $drivers {sta::pin_sim_logic_value $pin}]]
    if {![llength $loads] && ![llength [get_ports -quiet -of_objects $net]]} {
      puts "eco_net_slack: $mode $corner $name has no load"
      incr unloaded
      continue
    }
    if {[llength $drivers] == 1 && $values in {0 1}} {
      puts "eco_net_slack: $mode $corner $name holds the constant $values"
      incr constant
      continue
    }
    set clocks [get_property -quiet [lindex $drivers 0] clocks]
    if {[llength $drivers] == 1 && [llength $clocks]} {
      puts "eco_net_slack: $mode $corner $name carries the clock [get_full_name [lindex $clocks 0]], timed by the clock checks"
      incr clock_nets
      continue
    }
    if {![llength [net_endpoints [db_net $net]]]} {
      puts "eco_net_slack: $mode $corner $name reaches no register, macro or port"
      incr unloaded
      continue
    }
    puts "eco_net_slack: $mode $corner $name has no timed path"
    incr failed
    continue
  }
  puts [format "eco_net_slack: %s %s %-48s setup %7.3f ns  hold %7.3f ns" $mode $corner $name $setup $hold]
  if {$setup < 0 || $hold < 0} { incr failed }
  if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}

# VERDICT
if {$failed} {
  puts "eco_net_slack: $mode $corner FAIL $failed of [llength $names] nets"
  exit 1
}
puts [format "eco_net_slack: %s %s PASS %d nets (%d untimed at scan flop data inputs or gate enables, %d crossings with hold cut, %d without load or endpoint, %d constant, %d clock), worst setup %s, worst hold %s" \
  $mode $corner [llength $names] $untimed $crossings $unloaded $constant $clock_nets \
  [expr {$worst_setup eq "" ? "untimed" : [format "%.3f ns" $worst_setup]}] \
  [expr {$worst_hold eq "" ? "untimed" : [format "%.3f ns" $worst_hold]}]]
