# The shift constraints drop hold checks into the functional D pins of the scan flops and into
# the GATE pins of the clock gates. Both are safe only if the case analysis of shift holds every
# scan flop's SCE pin and every clock gate's SCE pin at 1, so the flop takes SD and the gate
# passes CLK whatever arrives at D or GATE. This proves that by constant propagation.

proc fail {message} {
  puts "shift_false_paths: FAIL $message"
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

# LOAD

foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
read_db [need_file [setting MEASURE_DB]]
if {[catch {read_sdc [need_file [setting MEASURE_SDC]]} message]} {
  fail "cannot read [setting MEASURE_SDC]: $message"
}

# SELECT PINS HELD AT 1

# The spare flops (spare_*) are not in the chains and keep SCE tied low. They are proved apart
# below.
set failures 0
set spares {}
foreach {kind pattern} {"scan flops" sg13g2_sdf* "clock gates" sg13g2_slgcp*} {
  set cells {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    if {[string match spare_* [get_full_name $cell]]} {
      lappend spares $cell
    } else {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} { fail "no $kind ($pattern) in the layout" }
  set held 0
  set loose {}
  foreach pin [get_pins -of_objects $cells -filter "name == SCE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr held
    } else {
      lappend loose [get_full_name $pin]
    }
  }
  if {$held + [llength $loose] != [llength $cells]} {
    fail "[llength $cells] $kind but [expr {$held + [llength $loose]}] SCE pins"
  }
  puts "shift_false_paths: $kind [llength $cells], SCE held at 1 on $held"
  if {[llength $loose]} {
    puts "shift_false_paths: FAIL [llength $loose] $kind with SCE not held at 1, first [lindex $loose 0]"
    incr failures
  }
}

# SPARE FLOPS

# The false paths name the D pins of the spare flops too. A clock held at 0 gives those pins
# no check to waive.
set held 0
set loose {}
if {[llength $spares]} {
  foreach pin [get_pins -of_objects $spares -filter "name == CLK"] {
    if {[sta::pin_sim_logic_value $pin] eq "0"} {
      incr held
    } else {
      lappend loose [get_full_name $pin]
    }
  }
}
if {$held + [llength $loose] != [llength $spares]} {
  fail "[llength $spares] spare flops but [expr {$held + [llength $loose]}] CLK pins"
}
puts "shift_false_paths: spare flops [llength $spares], CLK held at 0 on $held"
if {[llength $loose]} {
  puts "shift_false_paths: FAIL [llength $loose] spare flops with CLK not held at 0, first [lindex $loose 0]"
  incr failures
}

# FALSE PATHS STILL WRITTEN AS PROVED

set sdc_text [read [open [setting MEASURE_SDC]]]
foreach pin_name {D GATE} {
  if {![regexp "name == $pin_name\"" $sdc_text]} {
    fail "the shift constraints no longer name the $pin_name pins, so this proof needs review"
  }
}

if {$failures} { exit 1 }
puts "shift_false_paths: PASS the hold false paths into D and GATE are unreachable in shift"
