set clock_name c16i
set insertion_limit 3.5
set skew_limit 0.6

proc fail {message} {
  puts "c16i_insertion: FAIL $message"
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

# Clock pin of the register that owns a startpoint or endpoint pin
proc register_clock_pin {pin} {
  set owner [$pin instance]
  foreach candidate [get_pins -of_objects $owner] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}

proc measure {} {
  global clock_name insertion_limit skew_limit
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
  if {[llength [get_clocks -quiet $clock_name]] != 1} { fail "the SDC creates no clock $clock_name" }
  set edge [lindex [[get_clocks $clock_name] waveform] 0]

  # PORT REGISTERS
  # Scan inputs of the first flop of a chain are no stream sampling point, so only data pins count.
  set registers {}
  set input_ports [get_ports -quiet [setting MEASURE_INPUT_PORTS]]
  set output_ports [get_ports -quiet [setting MEASURE_OUTPUT_PORTS]]
  if {![llength $input_ports] || ![llength $output_ports]} { fail "no stream ports match the given names" }
  foreach port $input_ports {
    set found 0
    foreach path [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq "NULL" || [get_name $clock] ne $clock_name} continue
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint lib_pin_name] in {SCD SCE}} continue
      set clock_pin [register_clock_pin $endpoint]
      if {$clock_pin eq ""} continue
      dict set registers [get_full_name $clock_pin] [list [get_full_name $port] $clock_pin]
      incr found
    }
    if {!$found} { fail "no $clock_name register samples [get_full_name $port]" }
  }
  foreach port $output_ports {
    set found 0
    foreach path [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set clock [get_property $path startpoint_clock]
      if {$clock eq "NULL" || [get_name $clock] ne $clock_name} continue
      set clock_pin [register_clock_pin [get_property $path startpoint]]
      if {$clock_pin eq ""} continue
      dict set registers [get_full_name $clock_pin] [list [get_full_name $port] $clock_pin]
      incr found
    }
    if {!$found} { fail "no $clock_name register drives [get_full_name $port]" }
  }

  # ARRIVALS
  # Late arrivals, derates included, serve both the insertion and the skew.
  set latest ""
  set earliest ""
  set records [lmap name [dict keys $registers] { list [lindex [dict get $registers $name] 0] $name }]
  foreach record [lsort -dictionary -index 0 [lsort -dictionary -index 1 $records]] {
    lassign $record port name
    set clock_pin [lindex [dict get $registers $name] 1]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "no $clock_name arrival at $name" }
    set arrival [expr {$arrival - $edge}]
    puts [format "c16i_insertion: %s %-8s %7.3f ns %s" $corner $port $arrival $name]
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
  }

  # VERDICT
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set verdict PASS
  if {$insertion > $insertion_limit} { set verdict FAIL }
  puts [format "c16i_insertion: %s insertion %.3f ns (limit %.1f) at %s, %s" \
    $corner $insertion $insertion_limit [lindex $latest 1] [expr {$insertion > $insertion_limit ? "over" : "met"}]]
  if {$skew > $skew_limit} { set verdict FAIL }
  puts [format "c16i_insertion: %s skew %.3f ns (limit %.1f) over %d registers, earliest %.3f ns at %s, %s" \
    $corner $skew $skew_limit [dict size $registers] [lindex $earliest 0] [lindex $earliest 1] \
    [expr {$skew > $skew_limit ? "over" : "met"}]]
  puts "c16i_insertion: $corner $verdict"
  return [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {measure} result]} {
  fail "cannot measure: [lindex [split $result \n] 0]"
}
exit $result
