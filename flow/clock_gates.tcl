# CLOCK HUBS

# Every core cell on a clock pad (gates and free flops) is gathered in one block at its centroid
# before the tree is built, so the free tree is one trunk and the long wires sit behind the gates.

set hub_block [ord::get_db_block]
set hub_clocks {clk c16i}
set hub_columns 4
set hub_pitch_x 16000               ;# database units, a little over one gate
set hub_pitch_y [[[lindex [$hub_block getRows] 0] getSite] getHeight]

proc hub_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL" && $core_side ne ""} {
      return [$core_side getNet]
    }
  }
  utl::error FLW 931 "The clock port $port reaches no input pad."
}

set hub_cells {}
foreach port $hub_clocks {
  set members {}
  foreach iterm [[hub_root_net $port] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 932 "Nothing in the core hangs on the $port pad."
  }

  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set hub_x [expr {$sum_x / [llength $members]}]
  set hub_y [expr {$sum_y / [llength $members]}]

  # Legalization below puts each cell on a free site next to the spot given here.
  set index 0
  foreach inst $members {
    set column [expr {$index % $hub_columns}]
    set row [expr {$index / $hub_columns}]
    $inst setLocation [expr {$hub_x + $column * $hub_pitch_x}] [expr {$hub_y + $row * $hub_pitch_y}]
    incr index
  }
  utl::info FLW 933 "[llength $members] cells on the $port pad gathered at\
    ([expr {$hub_x / 1000.0}], [expr {$hub_y / 1000.0}]) um."
  lappend hub_cells {*}$members
}

detailed_placement
check_placement

# The tree builder moves gates towards their sinks unless they are held.
foreach inst $hub_cells {
  $inst setPlacementStatus FIRM
}
