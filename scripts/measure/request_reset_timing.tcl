# The request reset clears the write request flops after a CLK edge. The registers on the connection
# macros' MEN, WEN and BIST_EN pins must see that clear settle before the next edge and not inside
# the hold window of the same one, so the paths from the request reset flop through the RESET_B to Q
# arcs of the request flops are timed here. The timer leaves those arcs out unless asked. The
# address, data and mask registers and the gates that load them are reported too, but they do not
# fail the check: the macro ignores those pins while MEN is low, which it is after that edge.

proc fail {message} {
  puts "request_reset_timing: FAIL $message"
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

set mode [setting MEASURE_MODE]
set corner [setting MEASURE_CORNER]
set flop_name [setting MEASURE_REQUEST_FLOP]

# LOAD
foreach lib [setting MEASURE_LIBS] { read_liberty [need_file $lib] }
read_db [need_file [setting MEASURE_DB]]
read_sdc [need_file [setting MEASURE_SDC]]
read_spef [need_file [setting MEASURE_SPEF]]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set sta_preset_clear_arcs_enabled 1

# ENDPOINTS
set flop [get_cells -quiet $flop_name]
if {![llength $flop]} { fail "no request reset flop $flop_name in the layout" }
set launch [get_pins -of_objects $flop -filter "name == CLK"]
set access_pins {}
set word_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"] {
  set name [get_full_name $cell]
  if {[regexp {u_connection_memory\.g_macro\[\d\]\.u_macro\.(wen_q|men_q|bist_q)\$} $name]} {
    lappend access_pins [get_pins -of_objects $cell -filter "name == D"]
  } elseif {[regexp {u_connection_memory\.g_macro\[\d\]\.u_macro\.(data_q\[\d+\]|mask_q\[\d+\]|addr_q\[\d+\])\$} $name]} {
    lappend word_pins [get_pins -of_objects $cell -filter "name == D"]
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
  if {[regexp {u_connection_memory\.g_macro\[\d\]\.u_macro\.u_(write|address)_gate\.} [get_full_name $cell]]} {
    lappend word_pins [get_pins -of_objects $cell -filter "name == GATE"]
  }
}
if {[llength $access_pins] != 4 * 3 || [llength $word_pins] != 4 * (64 + 64 + 10 + 2)} {
  fail "[llength $access_pins] access and [llength $word_pins] word register and gate inputs found, expected 12 and 560"
}

# PATHS THROUGH THE CLEAR ARCS
set failed 0
foreach group {access word} endpoints [list $access_pins $word_pins] {
  foreach kind {max min} check {setup hold} {
    set paths [find_timing_paths -from $launch -through [get_pins -hierarchical */RESET_B] -to $endpoints \
      -path_delay $kind -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "$mode $corner: no $check path from $flop_name through a clear arc to a $group pin register"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "request_reset_timing: %s %s %s registers %s %.3f ns over %d inputs, worst at %s" \
      $mode $corner $group $check $slack [llength $paths] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0 && $group eq "access"} { incr failed }
  }
}
if {$failed} {
  puts "request_reset_timing: $mode $corner FAIL"
  exit 1
}
puts "request_reset_timing: $mode $corner PASS"
