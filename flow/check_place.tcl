# LAYOUT

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# CONSTRAINTS

# The markers let the caller find every object that the constraints name and the layout lacks.
puts "CONSTRAINTS BEGIN $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CONSTRAINTS END"

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -generated_clocks
}
puts $setup_report

# The spare flops (spare_*) sit in reset with their clock tied low, so their pins are counted
# apart and never fail.
set heading ""
array set listed {}
array set spare {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count what]} {
    set heading $what
    set listed($what) $count
    set spare($what) 0
  } elseif {$heading ne "" && [regexp {^\s+spare_} $line]} {
    incr spare($heading)
  } elseif {![string match " *" $line]} {
    set heading ""
  }
}
foreach what [lsort [array names listed]] {
  if {$spare($what)} {
    puts "spare cells: $spare($what) of the $listed($what) $what"
  }
  if {$listed($what) > $spare($what)} {
    fail "[expr {$listed($what) - $spare($what)}] $what"
  }
}

# MACROS

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# SUPPLIES

set open_supply 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 20} {
        puts "open supply pin [$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
}
if {$open_supply} {
  fail "$open_supply supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

puts "CHECKS FAILED $failures"
if {$failures} {
  exit 1
}
