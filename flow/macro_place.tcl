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

# North-west block, beside the west and north input pads. The pin registers sit in the channel,
# and about 140 of their nets leave it through the column gap towards the engine. The gap is a
# routing corridor without rows (flow/rows.tcl).
set data_banks [macros_of $block RM_IHPSG13_2P_1024x32_c2_bm_bist]
set bank_master [[lindex $data_banks 0] getMaster]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_gap 80.0
set bank_channel 120.0
set left [snap [expr {$core_left + $edge_band}] $core_left $site_width]
set bottom [snap [expr {$core_top - $edge_band - 2 * $bank_height - $bank_channel}] $core_bottom $row_height]
place_block $data_banks $left $bottom $bank_gap $bank_channel

# CONNECTION MEMORY

# South-east block, beside the east and south output pads. About 190 nets leave its channel
# through the column gap, and up to 540 run along the channel beside it.
set connection_macros [macros_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set connection_master [[lindex $connection_macros 0] getMaster]
set connection_width [ord::dbu_to_microns [$connection_master getWidth]]
set connection_gap 110.0
set connection_channel 260.0
set left [snap [expr {$core_right - $edge_band - 2 * $connection_width - $connection_gap}] $core_left $site_width]
set bottom [snap [expr {$core_bottom + $edge_band}] $core_bottom $row_height]
place_block $connection_macros $left $bottom $connection_gap $connection_channel

# The read logic and the engine's connection stage gather at the top of this channel, where their
# nets run into the gap. A halo below the north pair keeps their cells 60 um lower in global
# placement. The flow's default halo of 40 um on every side is off (MACRO_PLACE_HALO), since it
# closed the channels to the pin registers.
foreach inst [lrange $connection_macros 0 1] {
  set_macro_halo -macro_name [$inst getName] -halo {0 60 0 0}
}
