set block [ord::get_db_block]
set sram_advance 0.55 ;# ns at the fast corner, at the tap

proc sram_clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_min_rise
}

# SRAM CLOCK TAPS
# The clock pins of an SRAM that share a leaf move together up their branch, through buffers only
# and never above their clock gate, to the earliest tap that leads their old arrival by no more
# than the advance.

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set removed 0
set added 0
foreach inst $srams {
  array unset group_pins
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]]} {
      lappend group_pins([[$iterm getNet] getName]) $iterm
    }
  }
  foreach old_name [lsort [array names group_pins]] {
    set pins $group_pins($old_name)
    set old_net [$block findNet $old_name]
    set old_arrival 1e9
    foreach iterm $pins {
      set arrival [sram_clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      set old_arrival [expr {min($old_arrival, $arrival)}]
    }
    set best_net $old_net
    set net $old_net
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set arrival [sram_clock_arrival "[$cell getName]/[[$driver getMTerm] getName]"]
      if {$old_arrival - $arrival > $sram_advance} {
        break
      }
      set best_net $net
      set best_arrival $arrival
      if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
        break
      }
      set input ""
      foreach candidate [$cell getITerms] {
        if {[$candidate getSigType] eq "SIGNAL" && [$candidate getIoType] eq "INPUT"} {
          set input $candidate
        }
      }
      set net [$input getNet]
    }
    set names [lmap iterm $pins {[$iterm getMTerm] getName}]
    if {$best_net eq $old_net} {
      utl::info FLW 971 "SRAM clock [$inst getName] $names stays at [format %.3f $old_arrival] ns."
      continue
    }

    # The tap gains one buffer input. The buffer stands at the SRAM's clock pin, where detailed
    # placement moves it to the nearest free site, because at the tap its long wire to the pin gave
    # the SRAM a slow edge and a longer hold time.
    set buffer_name "sram_clock_[incr added]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set pin_net [odb::dbNet_create $block "${buffer_name}_net"]
    $pin_net setSigType CLOCK
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    if {!$found} {
      set pin_x [lindex [$inst getLocation] 0]
      set pin_y [lindex [$inst getLocation] 1]
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm X] connect $pin_net
    foreach iterm $pins {
      $iterm connect $pin_net
    }
    utl::info FLW 971 "SRAM clock [$inst getName] $names moves from $old_name onto $buffer_name at [$best_net getName], [format %.3f $old_arrival] ns from a tap at [format %.3f $best_arrival] ns."

    # A leaf left without loads goes with its buffer.
    set net $old_net
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set cell [[$net getFirstOutput] getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
        break
      }
      set input ""
      foreach candidate [$cell getITerms] {
        if {[$candidate getSigType] eq "SIGNAL" && [$candidate getIoType] eq "INPUT"} {
          set input $candidate
        }
      }
      set next [$input getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
}
utl::info FLW 972 "SRAM clock taps: $added buffers added, $removed clock buffers removed."
