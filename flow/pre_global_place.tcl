# STRAP KEEP-OUTS IN THE MACRO CHANNELS

# Under each TopMetal1 strap a via stack reaches down to every rail, and the router keeps only
# about 5 of 20 vertical tracks of a gcell there. In the macro channels, where the most nets
# cross, cells are kept out from under the straps, so no pin needs one of those tracks.
set block [ord::get_db_block]
set strap_margin [ord::microns_to_dbu 1.5]

proc channel_of {block master_name} {
  set tops {}
  set bottoms {}
  set lefts {}
  set rights {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend tops [$box yMax]
      lappend bottoms [$box yMin]
      lappend lefts [$box xMin]
      lappend rights [$box xMax]
    }
  }
  # between the south row's top and the north row's bottom, over the block's width
  return [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::min {*}$tops] \
    [tcl::mathfunc::max {*}$rights] [tcl::mathfunc::max {*}$bottoms]]
}

set channels [list [channel_of $block RM_IHPSG13_2P_1024x32_c2_bm_bist] \
  [channel_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]]

set keep_outs 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDX] > [$wire getDY]} {
        continue
      }
      set left [expr {[$wire xMin] - $strap_margin}]
      set right [expr {[$wire xMax] + $strap_margin}]
      foreach channel $channels {
        lassign $channel channel_left channel_bottom channel_right channel_top
        if {$right <= $channel_left || $left >= $channel_right || [$wire yMax] <= $channel_bottom || [$wire yMin] >= $channel_top} {
          continue
        }
        odb::dbBlockage_create $block $left [expr {max([$wire yMin], $channel_bottom)}] \
          $right [expr {min([$wire yMax], $channel_top)}]
        incr keep_outs
      }
    }
  }
}
utl::info FLW 916 "Strap keep-outs in the macro channels: $keep_outs."
