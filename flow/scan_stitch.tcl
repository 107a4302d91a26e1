set block [ord::get_db_block]
set chain_count 8
set sync_pattern {*first_stage*}

proc scan_is_null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] in {INPUT INOUT}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Walk back through buffers, inverters, clock gates and input pads to a port.
# Returns the port name and the number of inversions, or nothing.
proc scan_trace_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[scan_is_null $net]} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {[scan_is_null $driver]} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set next [$inst findITerm CLK]
    } else {
      set inputs [scan_inputs $inst]
      if {[llength $inputs] != 1} {
        return {}
      }
      set next [lindex $inputs 0]
      if {[string match *_inv_* [[$inst getMaster] getName]]} {
        incr inversions
      }
    }
    set net [$next getNet]
  }
  return {}
}

# Walk back through plain buffers to the cell that drives a net.
proc scan_trace_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[scan_is_null $net]} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {[scan_is_null $driver]} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[lindex [scan_inputs $inst] 0] getNet]
  }
  return {}
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan points are dont_touch, and odb refuses to rewire such a cell, so the
# mark is lifted for the change and put back.
proc scan_connect {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[scan_is_null $net]} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $keep
}

# Q net of a flop, made if the flop only uses Q_N
proc scan_q_net {block flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {[scan_is_null $net]} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    scan_connect $pin $net
  }
  return $net
}

# Move a first stage away from the end of a piece
proc scan_fix_end {piece stages_name} {
  upvar $stages_name first_stage
  for {set position [expr {[llength $piece] - 1}]} {$position >= 0} {incr position -1} {
    if {![info exists first_stage([lindex $piece $position end])]} {
      set group [lindex $piece $position]
      return [concat [lreplace $piece $position $position] [list $group]]
    }
  }
  error "scan stitch: every flop of a chain is a synchronizer first stage"
}

# Cheapest assignment of pieces to chain indices, by search with a bound
proc scan_best_assignment {index used sum count cost_name best_name} {
  upvar $cost_name cost
  upvar $best_name best
  if {[lindex $best 0] ne "" && $sum >= [lindex $best 0]} {
    return
  }
  if {$index == $count} {
    set best [list $sum $used]
    return
  }
  for {set candidate 0} {$candidate < $count} {incr candidate} {
    if {$candidate ni $used} {
      scan_best_assignment [expr {$index + 1}] [concat $used $candidate] \
        [expr {$sum + $cost($index,$candidate)}] $count cost best
    }
  }
}

# SCAN FLOPS AND CLOCK DOMAINS

set flops {}
array set domain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    error "scan stitch: [$inst getName] is not a scan flop; the swap must run first"
  }
  if {[scan_is_null [$master findMTerm SCD]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  if {![scan_is_null [[$inst findITerm SCD] getNet]]} {
    error "scan stitch: [$inst getName] is already stitched"
  }
  set clock [scan_trace_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: the clock of [$inst getName] does not trace back to a port"
  }
  lassign $clock port inversions
  if {$inversions % 2} {
    set port ${port}_falling
  }
  set domain($inst) $port
  lappend flops $inst
}
puts "scan stitch: [llength $flops] scan flops"

# SYNCHRONIZER STAGES
# A first stage must be followed in its chain by its own second stage, so
# that its output reaches nothing but the next flop, and it never ends a chain.

array set first_stage {}
array set first_count {named 0 crossing 0}
array set next_stage {}
array set has_previous {}
foreach flop $flops {
  set source [scan_trace_driver [[$flop findITerm D] getNet]]
  set crossing [expr {![scan_is_null $source] && [info exists domain($source)] && $domain($source) ne $domain($flop)}]
  set named [string match $sync_pattern [$flop getName]]
  if {!$crossing && !$named} {
    continue
  }
  set first_stage($flop) 1
  incr first_count([expr {$named ? "named" : "crossing"}])
  set followers {}
  set q_net [[$flop findITerm Q] getNet]
  if {![scan_is_null $q_net]} {
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $flop && [[$iterm getMTerm] getName] eq "D" && [info exists domain($load)] && $domain($load) eq $domain($flop)} {
        lappend followers $load
      }
    }
  }
  if {[llength $followers] == 1 && ![info exists has_previous([lindex $followers 0])]} {
    set next_stage($flop) [lindex $followers 0]
    set has_previous([lindex $followers 0]) 1
  } else {
    puts "scan stitch: warning: first stage [$flop getName] has no single second stage"
  }
}
puts "scan stitch: [array size first_stage] first stages ($first_count(named) by name, $first_count(crossing) on a direct crossing), [array size next_stage] kept beside their next stage"

# Group each synchronizer into one node
array set nodes {}
array set domain_size {}
foreach flop $flops {
  if {[info exists has_previous($flop)]} {
    continue
  }
  set group [list $flop]
  set stage $flop
  while {[info exists next_stage($stage)]} {
    set stage $next_stage($stage)
    lappend group $stage
  }
  lappend nodes($domain($flop)) $group
  incr domain_size($domain($flop)) [llength $group]
}
set grouped 0
foreach name [array names domain_size] {
  incr grouped $domain_size($name)
}
if {$grouped != [llength $flops]} {
  error "scan stitch: [expr {[llength $flops] - $grouped}] flops sit in a loop of synchronizer stages"
}

# CHAINS PER DOMAIN
# Every domain gets one chain, and each further chain goes to the domain with
# the longest chains, which keeps the longest chain as short as possible.

set domains [lsort [array names nodes]]
if {[llength $domains] > $chain_count} {
  error "scan stitch: [llength $domains] clock domains for $chain_count chains"
}
array set domain_chains {}
foreach name $domains {
  set domain_chains($name) 1
}
for {set chain [llength $domains]} {$chain < $chain_count} {incr chain} {
  set longest ""
  foreach name $domains {
    set length [expr {double($domain_size($name)) / $domain_chains($name)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $name
      set longest_length $length
    }
  }
  incr domain_chains($longest)
}

# ORDER BY LOCATION
# Each domain is walked in horizontal bands, left to right and back, and the
# walk is cut into pieces of equal flop count.

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set segments {}
foreach name $domains {
  set x_min {}
  set x_max {}
  set y_min {}
  set y_max {}
  set placed {}
  foreach group $nodes($name) {
    lassign [scan_center [lindex $group 0]] x y
    lappend placed [list $x $y $group]
    if {$x_min eq "" || $x < $x_min} { set x_min $x }
    if {$x_max eq "" || $x > $x_max} { set x_max $x }
    if {$y_min eq "" || $y < $y_min} { set y_min $y }
    if {$y_max eq "" || $y > $y_max} { set y_max $y }
  }
  # Bands about sqrt(3 A / n) high give the shortest such walk through n
  # flops spread evenly over an area A.
  set area [expr {double($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height)}]
  set band [expr {max($row_height, int(sqrt(3.0 * $area / [llength $placed])))}]

  set keyed {}
  foreach item $placed {
    lassign $item x y group
    set row [expr {($y - $y_min) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $group]
  }
  set walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set pieces $domain_chains($name)
  set total $domain_size($name)
  set piece {}
  set count 0
  set cut 1
  foreach item $walk {
    set group [lindex $item 2]
    lappend piece $group
    incr count [llength $group]
    if {$cut < $pieces && $count * $pieces >= $cut * $total} {
      lappend segments [list $name $piece]
      set piece {}
      incr cut
    }
  }
  if {[llength $piece] > 0} {
    lappend segments [list $name $piece]
  }
}
if {[llength $segments] != $chain_count} {
  error "scan stitch: [llength $segments] chain pieces for $chain_count chains"
}

# SCAN POINTS
# Each chain runs from the sti pad net that feeds its scan point buffer to
# that buffer, which passes the chain on to the sto pad in test mode.

array set point {}
foreach inst [$block getInsts] {
  if {![string match *scan_point* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_trace_port [[$inst findITerm A] getNet]]
  set index ""
  if {[regexp {^sti\[([0-9]+)\]$} [lindex $source 0] -> traced]} {
    set index $traced
  }
  if {[regexp {([0-9]+)[^0-9]*$} [$inst getName] -> named]} {
    if {$index eq ""} {
      set index $named
    } elseif {$index != $named} {
      error "scan stitch: [$inst getName] is fed from sti\[$index\]"
    }
  }
  if {$index eq "" || $index >= $chain_count || [info exists point($index)]} {
    error "scan stitch: no chain index for [$inst getName]"
  }
  set point($index) $inst
}
# The flow removes buffers before the swap, so the scan points survive only
# if they are set dont_touch ahead of it.
if {[array size point] != $chain_count} {
  error "scan stitch: [array size point] scan points for $chain_count chains"
}

# ASSIGN PIECES TO CHAINS
# Each piece may run either way. Every assignment of pieces to chain indices
# is tried, and the one with the least wire from the sti pads to the first
# flops and from the last flops to the scan points is kept.

array set cost {}
array set order {}
for {set index 0} {$index < $chain_count} {incr index} {
  set end [scan_center $point($index)]
  set start $end
  set pad_pin [[[$point($index) findITerm A] getNet] getFirstOutput]
  if {![scan_is_null $pad_pin]} {
    set start [scan_center [$pad_pin getInst]]
  }
  for {set candidate 0} {$candidate < $chain_count} {incr candidate} {
    set piece [lindex $segments $candidate 1]
    set cost($index,$candidate) {}
    foreach way [list $piece [lreverse $piece]] {
      set wire [expr {[scan_distance $start [scan_center [lindex $way 0 0]]] + [scan_distance [scan_center [lindex $way end end]] $end]}]
      if {$cost($index,$candidate) eq "" || $wire < $cost($index,$candidate)} {
        set cost($index,$candidate) $wire
        set order($index,$candidate) $way
      }
    }
  }
}

set best {{} {}}
scan_best_assignment 0 {} 0 $chain_count cost best
array set chain_piece {}
array set chain_domain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set candidate [lindex $best 1 $index]
  set chain_piece($index) [concat {*}[scan_fix_end $order($index,$candidate) first_stage]]
  set chain_domain($index) [lindex $segments $candidate 0]
}

# CONNECT
set rows {}
for {set index 0} {$index < $chain_count} {incr index} {
  set point_pin [$point($index) findITerm A]
  set net [$point_pin getNet]
  scan_connect $point_pin NULL
  set wire 0
  set previous [scan_center $point($index)]
  set pad_pin [$net getFirstOutput]
  if {![scan_is_null $pad_pin]} {
    set previous [scan_center [$pad_pin getInst]]
  }
  foreach flop $chain_piece($index) {
    scan_connect [$flop findITerm SCD] $net
    set net [scan_q_net $block $flop]
    set here [scan_center $flop]
    incr wire [scan_distance $previous $here]
    set previous $here
  }
  scan_connect $point_pin $net
  incr wire [scan_distance $previous [scan_center $point($index)]]
  puts [format "scan stitch: chain %d wire about %.0f um" $index [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  set first [string map {\\ ""} [[lindex $chain_piece($index) 0] getName]]
  set last [string map {\\ ""} [[lindex $chain_piece($index) end] getName]]
  lappend rows [list $index $chain_domain($index) [llength $chain_piece($index)] $first $last]
}

# CHAIN REPORT
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_file $::env(SCAN_CHAIN_REPORT)
} else {
  set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
}
set report [open $report_file w]
puts $report [format "%-6s %-8s %7s  %s  %s" chain domain length first_flop last_flop]
foreach row $rows {
  set line [format "%-6s %-8s %7s  %s  %s" {*}$row]
  puts $report $line
  puts "scan stitch: $line"
}
close $report
