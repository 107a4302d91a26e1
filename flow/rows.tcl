# ROWS

# Rows are cut around every macro, so no cell lands in its keep-out.
set macro_keep_out 10.0
cut_rows -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out

# OPEN CORNERS

# The logic gathers between the two macro blocks and along the pads, and the placer leaves the
# corner beyond each block empty. Those corners get no rows, so they carry no filler cells and
# take the finishing step's Activ and GatPoly fill instead. The margins follow the edge of the
# logic in the placed layout, where only single buffers and antenna cells stood in the corners.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set edge_band 80.0
set logic_margin 120.0

proc macro_extent {block master_name} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 912 "No $master_name macro is placed."
  }
  set extent [lindex $boxes 0]
  foreach box $boxes {
    set extent [list [expr {min([lindex $extent 0], [lindex $box 0])}] [expr {min([lindex $extent 1], [lindex $box 1])}] \
      [expr {max([lindex $extent 2], [lindex $box 2])}] [expr {max([lindex $extent 3], [lindex $box 3])}]]
  }
  return [lmap value $extent {ord::dbu_to_microns $value}]
}

lassign [macro_extent $block RM_IHPSG13_2P_1024x32_c2_bm_bist] bank_left bank_bottom bank_right bank_top
lassign [macro_extent $block RM_IHPSG13_1P_1024x64_c2_bm_bist] connection_left connection_bottom connection_right connection_top

# South-west, left of the connection memory and below its top edge
set open_areas [list [list [expr {$core_left + $edge_band}] [expr {$core_bottom + $edge_band}] \
  [expr {$connection_left - $logic_margin}] $connection_top]]
# North-east, right of the data banks and above the logic that spreads east of them
lappend open_areas [list [expr {$bank_right + $logic_margin}] [expr {$bank_bottom + 2 * $logic_margin}] \
  [expr {$core_right - $edge_band}] [expr {$core_top - $edge_band}]]

# COLUMN GAPS

# The gap between the two columns of a block carries the channel's nets to the logic, so it has no
# rows over the block's full height. Rows also stop short of it in the channel, where those nets
# turn into the gap, by 30 um beside the data banks' gap and 40 um beside the connection memory's.
proc column_gap {block master_name} {
  set rights {}
  set lefts {}
  set tops {}
  set bottoms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend rights [$box xMax]
      lappend lefts [$box xMin]
      lappend tops [$box yMax]
      lappend bottoms [$box yMin]
    }
  }
  # west column's east edge, east column's west edge, south row's top, north row's bottom
  set gap [list [tcl::mathfunc::min {*}$rights] [tcl::mathfunc::max {*}$lefts] \
    [tcl::mathfunc::min {*}$tops] [tcl::mathfunc::max {*}$bottoms]]
  return [lmap value $gap {ord::dbu_to_microns $value}]
}

foreach {master bottom top entry} [list RM_IHPSG13_2P_1024x32_c2_bm_bist $bank_bottom $bank_top 30.0 \
    RM_IHPSG13_1P_1024x64_c2_bm_bist $connection_bottom $connection_top 40.0] {
  lassign [column_gap $block $master] gap_left gap_right channel_bottom channel_top
  lappend open_areas [list $gap_left $bottom $gap_right $top]
  lappend open_areas [list [expr {$gap_left - $entry}] $channel_bottom [expr {$gap_right + $entry}] $channel_top]
}

# ROW SPLITTING

# A row that crosses an open area is split into the parts on either side, on its own site grid.
set minimum_sites 10
set removed_area 0.0
foreach area $open_areas {
  lassign [lmap value $area {ord::microns_to_dbu $value}] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set row_left [lindex $origin 0]
    set row_y [lindex $origin 1]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row

    set west_sites [expr {max(0, ($left - $row_left) / $spacing)}]
    set east_first [expr {max(0, ($right - $row_left + $spacing - 1) / $spacing)}]
    set east_sites [expr {$sites - $east_first}]
    if {$west_sites >= $minimum_sites} {
      odb::dbRow_create $block ${name}_w $site $row_left $row_y $orient $direction $west_sites $spacing
    } else {
      set west_sites 0
    }
    if {$east_sites >= $minimum_sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$row_left + $east_first * $spacing}] $row_y \
        $orient $direction $east_sites $spacing
    } else {
      set east_sites 0
    }
    set site_area [expr {[ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
    set removed_area [expr {$removed_area + ($sites - $west_sites - $east_sites) * $site_area}]
  }
}
utl::info FLW 913 [format "Open corners and column gaps: %.0f um2 of rows removed." $removed_area]
