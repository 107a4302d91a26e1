set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MIX

# kind, master, count and the input pins to tie, for one cluster
set spare_mix {
  flop  sg13g2_sdfrbpq_1 2 {D SCD SCE CLK RESET_B}
  nand2 sg13g2_nand2_1   2 {A B}
  nor2  sg13g2_nor2_1    2 {A B}
  inv   sg13g2_inv_2     2 {A}
  mux2  sg13g2_mux2_1    1 {A0 A1 S}
  a21oi sg13g2_a21oi_1   1 {A1 A2 B1}
  buf   sg13g2_buf_2     2 {A}
}
set tie_master [$db findMaster sg13g2_tielo]

# A tie output takes the library's default fanout limit of 8 like any other, so a cluster
# gets one tie cell for every eight inputs.
set tie_fanout 8

foreach {kind master_name count pins} $spare_mix {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 960 "Spare cells: no master $master_name."
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      utl::error FLW 961 "Spare cells: $master_name is in DONT_USE_CELLS."
    }
  }
}

# CLUSTER FOOTPRINT

# Cells are packed left to right into rows of the cluster width, flops first. Offsets are
# in database units from the cluster's lower left corner.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width [expr {36 * $dbu}]

set members {}
set input_count 0
foreach {kind master_name count pins} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${kind}_$index [$db findMaster $master_name] $pins]
    incr input_count [llength $pins]
  }
}
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend members [list tie_$index $tie_master {}]
}

set layout {}
set offset_x 0
set offset_row 0
foreach member $members {
  set width [[lindex $member 1] getWidth]
  if {$offset_x + $width > $cluster_width} {
    set offset_x 0
    incr offset_row
  }
  lappend layout [list {*}$member $offset_x $offset_row]
  incr offset_x $width
}
set cluster_rows [expr {$offset_row + 1}]

# FREE ROW SPANS

# Rows are cut around the macros, their keep-outs and the open corners, so a spot is good
# when every row of the cluster covers its width. Clusters already placed are cut out too.
array unset ::spare_row_spans
array set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
}
set ::spare_row_y [lsort -integer [array names ::spare_row_spans]]
set ::spare_row_height $row_height
set ::spare_site_width $site_width
set ::spare_core_left [[$block getCoreArea] xMin]
set ::spare_cluster_rows $cluster_rows
set ::spare_cluster_width $cluster_width

proc spare_common_spans {first} {
  set spans $::spare_row_spans([lindex $::spare_row_y $first])
  for {set row 1} {$row < $::spare_cluster_rows} {incr row} {
    set y [lindex $::spare_row_y [expr {$first + $row}]]
    if {$y eq "" || $y != [lindex $::spare_row_y $first] + $row * $::spare_row_height} {
      return {}
    }
    set common {}
    foreach a $spans {
      foreach b $::spare_row_spans($y) {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$high > $low} {
          lappend common [list $low $high]
        }
      }
    }
    set spans $common
  }
  return $spans
}

# Nearest spot to (x, y) whose rows are free over the cluster width, or nothing
proc spare_nearest {x y} {
  set best {}
  for {set first 0} {$first < [llength $::spare_row_y]} {incr first} {
    set row_y [lindex $::spare_row_y $first]
    set distance_y [expr {abs($row_y + $::spare_cluster_rows * $::spare_row_height / 2 - $y)}]
    if {$best ne "" && $distance_y >= [lindex $best 0]} {
      continue
    }
    foreach span [spare_common_spans $first] {
      lassign $span low high
      if {$high - $low < $::spare_cluster_width} {
        continue
      }
      set left [expr {min(max($x - $::spare_cluster_width / 2, $low), $high - $::spare_cluster_width)}]
      set left [expr {$::spare_core_left + ($left - $::spare_core_left) / $::spare_site_width * $::spare_site_width}]
      set distance [expr {$distance_y + abs($left + $::spare_cluster_width / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $left $row_y]
      }
    }
  }
  return $best
}

proc spare_take {left bottom margin} {
  set right [expr {$left + $::spare_cluster_width}]
  foreach y $::spare_row_y {
    if {$y < $bottom - $margin || $y >= $bottom + $::spare_cluster_rows * $::spare_row_height + $margin} {
      continue
    }
    set spans {}
    foreach span $::spare_row_spans($y) {
      lassign $span low high
      if {$high <= $left - $margin || $low >= $right + $margin} {
        lappend spans $span
        continue
      }
      if {$low < $left - $margin} {
        lappend spans [list $low [expr {$left - $margin}]]
      }
      if {$high > $right + $margin} {
        lappend spans [list [expr {$right + $margin}] $high]
      }
    }
    set ::spare_row_spans($y) $spans
  }
}

# SPOTS ON THE GRID

# A grid point is left out unless free rows for its cluster lie within two rows of it.
set grid_count 7
set core [$block getCoreArea]
set pitch_x [expr {([$core xMax] - [$core xMin]) / $grid_count}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $grid_count}]
set cluster_margin [expr {10 * $dbu}]
set spots {}
for {set row 0} {$row < $grid_count} {incr row} {
  for {set column 0} {$column < $grid_count} {incr column} {
    set x [expr {[$core xMin] + $pitch_x * $column + $pitch_x / 2}]
    set y [expr {[$core yMin] + $pitch_y * $row + $pitch_y / 2}]
    set found [spare_nearest $x $y]
    if {$found eq "" || [lindex $found 0] > 2 * $row_height} {
      continue
    }
    lassign $found distance left bottom
    spare_take $left $bottom $cluster_margin
    lappend spots [list $left $bottom "grid $column,$row"]
  }
}
set grid_spots [llength $spots]

# SPOTS AT THE UNITS

# One cluster at the centroid of each unit's flops, as global placement left them. The
# instances of a generate loop count as one unit.
array set unit_sum_x {}
array set unit_sum_y {}
array set unit_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.([A-Za-z0-9_]+)} [$inst getName] -> unit]} {
    continue
  }
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![info exists unit_flops($unit)]} {
    set unit_sum_x($unit) 0
    set unit_sum_y($unit) 0
    set unit_flops($unit) 0
  }
  incr unit_sum_x($unit) [expr {([$box xMin] + [$box xMax]) / 2}]
  incr unit_sum_y($unit) [expr {([$box yMin] + [$box yMax]) / 2}]
  incr unit_flops($unit)
}
foreach unit [lsort [array names unit_flops]] {
  set x [expr {$unit_sum_x($unit) / $unit_flops($unit)}]
  set y [expr {$unit_sum_y($unit) / $unit_flops($unit)}]
  set found [spare_nearest $x $y]
  if {$found eq ""} {
    utl::error FLW 962 "Spare cells: no free rows near $unit."
  }
  lassign $found distance left bottom
  spare_take $left $bottom $cluster_margin
  lappend spots [list $left $bottom "unit $unit ($unit_flops($unit) flops, [format %.0f [expr {double($distance) / $dbu}]] um from their centroid)"]
}

# CELLS

set report [open [file join $::env(REPORTS_DIR) spare_cells.rpt] w]
puts $report [format "%-9s %9s %9s  %s" cluster x_um y_um spot]
set cluster 0
set created 0
set cells {}
foreach spot $spots {
  lassign $spot left bottom origin
  set prefix [format spare_c%02d $cluster]

  set ties {}
  set inputs {}
  foreach member $layout {
    lassign $member suffix master pins offset_x offset_row
    set y [expr {$bottom + $offset_row * $row_height}]
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    $inst setOrient $row_orient($y)
    $inst setLocation [expr {$left + $offset_x}] $y
    $inst setPlacementStatus PLACED
    if {[string match tie_* $suffix]} {
      set net [odb::dbNet_create $block ${prefix}_low_[llength $ties]]
      [$inst findITerm L_LO] connect $net
      lappend ties $net
    }
    foreach pin $pins {
      lappend inputs [$inst findITerm $pin]
    }
    lappend cells [list ${prefix}_$suffix [$master getName]]
    incr created
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index / $tie_fanout}]]
    incr index
  }
  puts $report [format "%-9s %9.2f %9.2f  %s" $prefix [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $origin]
  incr cluster
}
puts $report ""
puts $report [format "%-20s %s" cell master]
foreach cell $cells {
  puts $report [format "%-20s %s" {*}$cell]
}
close $report
global_connect

# DONT TOUCH

# Repair, buffer removal and the tree builder leave gates, buffers, ties and tie nets alone.
# The flops stay free, because a dont_touch flop stops the tree builder (ODB-0370).
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match *_flop_* [$inst getName]]} {
    incr flops
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 963 "Spare cells: $cluster clusters ($grid_spots on the grid, [expr {$cluster - $grid_spots}] at units),\
  $created cells of which $flops flops and [expr {$cluster * $tie_count}] ties."
