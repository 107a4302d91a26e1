# The shift constraints drop hold checks into the functional D pins of the scan flops and into
# the GATE pins of the clock gates. Both are safe only if the case analysis of shift holds SCE at
# 1 on every cell whose pin they name, so the flop takes SD and the gate passes CLK whatever
# arrives at D or GATE. This proves that by constant propagation.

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

proc logic_value {cell pin_name} {
  set pin [get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
  if {[llength $pin] != 1} { fail "[get_full_name $cell] has no $pin_name pin" }
  return [sta::pin_sim_logic_value $pin]
}

# LOAD

foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
read_db [need_file [setting MEASURE_DB]]
set sdc [need_file [setting MEASURE_SDC]]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# EXCEPTIONS AS WRITTEN

# The proof takes the pin lists that the SDC left in its own variables. A false path written
# in any other way would go unproved, so it fails here for review.
set stream [open $sdc]
set sdc_text [read $stream]
close $stream
foreach variable {functional_data_pins gate_enable_pins} {
  if {![regexp "set_false_path -hold -from \\\[all_registers\\\] -to \\\$$variable\\s" $sdc_text]} {
    fail "the shift constraints no longer set the hold false path to \$$variable, so this proof needs review"
  }
  if {![info exists ::$variable]} { fail "read_sdc left no $variable" }
}

# PINS OF THE EXCEPTIONS

# A cell whose CLK is held at 0 has no check at D or GATE to waive.
set failures 0
foreach {variable kind pin_name pattern} {
  functional_data_pins "scan flops" D sg13g2_sdf*
  gate_enable_pins "clock gates" GATE sg13g2_slgcp*
} {
  set pins [set ::$variable]
  if {![llength $pins]} { fail "$variable names no pin" }
  set proved 0
  set tied 0
  set loose {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin name] ne $pin_name || ![string match $pattern [get_property $cell ref_name]]} {
      fail "$variable names [get_full_name $pin], which is not the $pin_name pin of a $pattern cell"
    }
    set excepted([get_full_name $pin]) 1
    if {[logic_value $cell SCE] eq "1"} {
      incr proved
    } elseif {[logic_value $cell CLK] eq "0"} {
      incr tied
    } else {
      lappend loose [get_full_name $cell]
    }
  }
  puts "shift_false_paths: $kind excepted [llength $pins], SCE held at 1 on $proved, CLK held at 0 on $tied"
  if {[llength $loose]} {
    puts "shift_false_paths: FAIL [llength $loose] excepted $kind with SCE not held at 1 and a live clock, first [lindex $loose 0]"
    incr failures
  }
}

# SPARE FLOPS

# The spare flops keep SCE tied low, so one that a layout revision clocks loads D in shift and
# its D hold must stay timed.
set timed 0
set tied 0
set waived {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf* && full_name =~ spare_*"] {
  set name [get_full_name $cell]
  if {[logic_value $cell CLK] eq "0"} {
    incr tied
  } elseif {[info exists excepted($name/D)]} {
    lappend waived $name
  } else {
    incr timed
    puts "shift_false_paths: spare flop $name is clocked, D hold timed"
  }
}
puts "shift_false_paths: spare flops [expr {$timed + $tied + [llength $waived]}], clocked and timed $timed, CLK held at 0 on $tied"
if {[llength $waived]} {
  puts "shift_false_paths: FAIL [llength $waived] clocked spare flops with D hold false, first [lindex $waived 0]"
  incr failures
}

if {$failures} { exit 1 }
puts "shift_false_paths: PASS the hold false paths into D and GATE are unreachable in shift"
