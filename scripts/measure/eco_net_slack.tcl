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

# Worst slack of the paths through one net, or "" when none is timed
proc worst_slack {net kind} {
  set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set mode [setting MEASURE_MODE]
set corner [setting MEASURE_CORNER]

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
  if {$setup eq "" || $hold eq ""} {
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
puts [format "eco_net_slack: %s %s PASS %d nets, worst setup %.3f ns, worst hold %.3f ns" \
  $mode $corner [llength $names] $worst_setup $worst_hold]
