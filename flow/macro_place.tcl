# CORE OUTLINE

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# Band between the core edge and the blocks for the stream flops beside their pads.
set edge_band 80.0
# Keep-out of both neighbours between the two columns of a block, so no row is left there.
set column_gap 20.0
# Horizontal channel that both rows of a block face with their pins.
set pin_channel 100.0

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 911 "Expected four $master_name macros, found [llength $found]."
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_block {insts left bottom column_gap pin_channel} {
  lassign $insts north_left north_right south_left south_right
  set master [$north_left getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set right [expr {$left + $width + $column_gap}]
  set north [expr {$bottom + $height + $pin_channel}]

  # The north row keeps its pins on its lower edge and the south row is mirrored, so both face the channel.
  place_macro -macro_name [$north_left getName] -location [list $left $north] -orientation R0
  place_macro -macro_name [$north_right getName] -location [list $right $north] -orientation R0
  place_macro -macro_name [$south_left getName] -location [list $left $bottom] -orientation MX
  place_macro -macro_name [$south_right getName] -location [list $right $bottom] -orientation MX
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
}

# DATA BANKS

# North-west block, beside the west and north input pads.
set data_banks [macros_of $block RM_IHPSG13_2P_1024x32_c2_bm_bist]
set bank_master [[lindex $data_banks 0] getMaster]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set left [snap [expr {$core_left + $edge_band}] $core_left $site_width]
set bottom [snap [expr {$core_top - $edge_band - 2 * $bank_height - $pin_channel}] $core_bottom $row_height]
place_block $data_banks $left $bottom $column_gap $pin_channel

# CONNECTION MEMORY

# South-east block, beside the east and south output pads.
set connection_macros [macros_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set connection_master [[lindex $connection_macros 0] getMaster]
set connection_width [ord::dbu_to_microns [$connection_master getWidth]]
set left [snap [expr {$core_right - $edge_band - 2 * $connection_width - $column_gap}] $core_left $site_width]
set bottom [snap [expr {$core_bottom + $edge_band}] $core_bottom $row_height]
place_block $connection_macros $left $bottom $column_gap $pin_channel
