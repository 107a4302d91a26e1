read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set problems {}

# CELLS THAT PLACEMENT MADE

set stream [open $::env(SPARE_REPORT)]
array set expected {}
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2 && [string match spare_* [lindex $line 0]]} {
    set expected([lindex $line 0]) [lindex $line 1]
  }
}
close $stream
if {![array size expected]} {
  lappend problems "$::env(SPARE_REPORT) lists no spare cell"
}

# SPARES THAT A METAL-ONLY CHANGE WIRED IN

array set used {}
array set tied {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set stream [open $::env(SPARE_USED)]
  foreach line [split [read $stream] "\n"] {
    if {[string match spare_* [lindex $line 0]]} {
      set used([lindex $line 0]) 1
      set tied([lindex $line 0]) [expr {[llength $line] > 9 && [lindex $line 9] ne "-" ? [split [lindex $line 9] ,] : {}}]
    } elseif {[lindex $line 0] eq "released"} {
      unset -nocomplain used([lindex $line 1])
    }
  }
  close $stream
  if {![array size used]} {
    lappend problems "$::env(SPARE_USED) names no spare cell"
  }
}

# EACH SPARE CELL

array set kinds {}
set used_found 0
array set clusters {}
array set tie_nets {}
set found 0
set flops_touched 0
set gates_free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![info exists expected($name)]} {
    lappend problems "$name ($master) was not made by placement"
    continue
  }
  if {$master ne $expected($name)} {
    lappend problems "$name is $master, not $expected($name)"
  }
  incr found
  lassign [split $name _] prefix cluster kind
  set clusters($cluster) 1
  incr kinds($kind,$master)
  if {![$inst isPlaced]} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }

  # A used spare has every pin wired to the logic and may have lost its dont_touch
  if {[info exists used($name)]} {
    incr used_found
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL"} {
          lappend problems "$name/$pin is on no supply net"
        }
      } elseif {$pin in $tied($name)} {
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
          lappend problems "used spare $name/$pin should be tied low, is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {$net eq "NULL" || [string match spare_*_low_* [$net getName]]} {
        lappend problems "used spare $name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
    continue
  }
  if {$kind eq "flop"} {
    incr flops_touched [$inst isDoNotTouch]
  } elseif {![$inst isDoNotTouch]} {
    incr gates_free
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        lappend problems "$name/$pin is on no supply net"
      }
    } elseif {$kind eq "tie"} {
      if {$net eq "NULL"} {
        lappend problems "$name/$pin drives no net"
      } else {
        set tie_nets([$net getName]) $net
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        lappend problems "$name/$pin is not on a spare tie net"
      }
    } elseif {$net ne "NULL"} {
      lappend problems "$name/$pin drives [$net getName]"
    }
  }
}
foreach name [array names expected] {
  if {[$block findInst $name] eq "NULL"} {
    lappend problems "$name ($expected($name)) is missing"
  }
}

# TIE NETS

# Each is driven by its tie cell alone and reaches nothing but spare inputs, at most eight.
set loads 0
foreach net_name [lsort [array names tie_nets]] {
  set net $tie_nets($net_name)
  set drivers 0
  set inputs 0
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {![string match spare_* $cell]} {
      lappend problems "$net_name reaches $cell"
    } elseif {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr inputs
    }
  }
  if {$drivers != 1 || $inputs > 8 || [llength [$net getBTerms]]} {
    lappend problems "$net_name has $drivers drivers, $inputs loads and [llength [$net getBTerms]] ports"
  }
  incr loads $inputs
}

# REPORT

foreach key [lsort [array names kinds]] {
  lassign [split $key ,] kind master
  puts [format "check_spares: %-6s %-18s %4d" $kind $master $kinds($key)]
}
puts "check_spares: $found of [array size expected] spare cells in [array size clusters] clusters,\
  $loads inputs on [array size tie_nets] tie nets"
puts "check_spares: dont_touch on $flops_touched flops, missing on $gates_free other spare cells"
if {[array size used]} {
  puts "check_spares: $used_found of [array size used] listed spare cells found, used by the metal-only change"
  if {$used_found != [array size used]} {
    lappend problems "[expr {[array size used] - $used_found}] listed spare cells are missing"
  }
}
if {$gates_free} {
  lappend problems "$gates_free spare gates, buffers or ties lost their dont_touch"
}
foreach problem [lrange $problems 0 19] {
  puts "check_spares: FAIL $problem"
}
if {[llength $problems]} {
  puts "check_spares: FAIL [llength $problems] faults"
  exit 1
}
if {[array size used]} {
  puts "check_spares: PASS every spare cell placed, the used ones wired, the others with inputs tied low and outputs open"
} else {
  puts "check_spares: PASS every spare cell placed, inputs tied low, outputs open"
}
