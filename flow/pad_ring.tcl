# PAD ORDER

# Each side is listed in placement order: west and east from bottom to top, north and south
# from left to right. Signal pads are named by their port, supply pads by their kind.
set pad_order(west) {
  {sti[0]} {sti[1]} {sti[2]} {sti[3]} {sti[4]} {sti[5]} {sti[6]} {sti[7]} {sti[8]} {sti[9]}
  IOVDD VDD VSS IOVSS
  {sti[10]} {sti[11]} {sti[12]} {sti[13]} {sti[14]} {sti[15]} {sti[16]} {sti[17]} {sti[18]} {sti[19]}
}
set pad_order(north) {
  {sti[20]} {sti[21]} {sti[22]} {sti[23]} {sti[24]} {sti[25]} fpi mfi c16i
  IOVDD VDD VSS IOVSS
  clk rst_n {sti[26]} {sti[27]} {sti[28]} {sti[29]} {sti[30]} {sti[31]}
}
set pad_order(east) {
  {sto[0]} {sto[1]} {sto[2]} {sto[3]} {sto[4]} {sto[5]} {sto[6]} {sto[7]} {sto[8]} {sto[9]}
  IOVDD VDD VSS IOVSS
  {sto[10]} {sto[11]} {sto[12]} {sto[13]} {sto[14]} {sto[15]} {sto[16]} {sto[17]} {sto[18]} {sto[19]}
}
set pad_order(south) {
  sclk cs_n mosi miso test_mode scan_en ode c16o fpo
  IOVDD VDD VSS IOVSS
  {sto[20]} {sto[21]} {sto[22]} {sto[23]} {sto[24]} {sto[25]} {sto[26]} {sto[27]} {sto[28]} {sto[29]} {sto[30]} {sto[31]}
}

set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss
set side_letter(west) w
set side_letter(north) n
set side_letter(east) e
set side_letter(south) s

# RING SUPPLIES

# The supply pins of the pads join their nets before the pads abut, so the ring takes those nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD INSTANCES BY QUERY

set block [ord::get_db_block]
set signal_pad [dict create]
set supply_pads [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set pad_term [$inst findITerm pad]
  if {$pad_term ne "NULL" && [$pad_term getNet] ne "NULL"} {
    dict set signal_pad [[$pad_term getNet] getName] $inst
  } else {
    lappend supply_pads $inst
  }
}

proc find_supply_pad {supply_pads master letter} {
  set found {}
  foreach inst $supply_pads {
    if {[[$inst getMaster] getName] eq $master && [regexp "u_pad_${letter}_" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one $master pad on side $letter, found [llength $found]."
  }
  return [lindex $found 0]
}

# IO SITES AND ROWS

set seal_ring_offset 70.0
set bond_pad_depth 70.0
set pad_depth 180.0
set pad_width 80.0

make_fake_io_site -name brookite_pad_site -width 1 -height $pad_depth
make_fake_io_site -name brookite_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site brookite_pad_site -vertical_site brookite_pad_site \
  -corner_site brookite_corner_site -offset [expr {$seal_ring_offset + $bond_pad_depth}]

# PADS

# Pads are spread evenly along each side, so every pair is parted by an I/O filler.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set ring_offset [expr {$seal_ring_offset + $bond_pad_depth + $pad_depth}]
set placed_pads [list]

foreach side {west north east south} {
  set row IO_[string toupper $side]
  if {$side in {west east}} {
    set length [expr {$die_height - 2 * $ring_offset}]
  } else {
    set length [expr {$die_width - 2 * $ring_offset}]
  }
  set count [llength $pad_order($side)]
  set pitch [expr {$length / $count}]
  set index 0
  foreach name $pad_order($side) {
    if {[info exists supply_master($name)]} {
      set inst [find_supply_pad $supply_pads $supply_master($name) $side_letter($side)]
    } elseif {[dict exists $signal_pad $name]} {
      set inst [dict get $signal_pad $name]
    } else {
      utl::error FLW 902 "No pad drives or reads port $name."
    }
    set start [expr {round($ring_offset + ($index + 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row $row -location $start [$inst getName]
    lappend placed_pads $inst
    incr index
  }
}

set pad_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_IOPad*]]
if {$pad_count != [llength $placed_pads]} {
  utl::error FLW 903 "Placed [llength $placed_pads] pads of $pad_count."
}

# CORNERS, FILLERS AND BOND PADS

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

set bond_offset [expr {($pad_width - 70.0) / 2}]
place_bondpad -bond bondpad_70x70 -offset [list $bond_offset -$bond_pad_depth] \
  [lmap inst $placed_pads {$inst getName}]
remove_io_rows

# TOP PORTS AND BOND PAD JOINTS

# Signals stay on Metal1 to Metal5, so each port is pinned on Metal5 over its bond pad in
# place of the TopMetal2 pin that the bond pad placement makes. A bond pad only abuts the
# pad's own pad pin, so a Metal5 strip is also laid across that seam.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set joint_reach [ord::microns_to_dbu 2.0]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {port inst} $signal_pad {
  set pad_pin [$inst findITerm pad]
  set net [$pad_pin getNet]
  set bond_pin ""
  foreach term [$net getITerms] {
    if {[[$term getInst] getMaster] eq [[ord::get_db] findMaster bondpad_70x70]} {
      set bond_pin $term
    }
  }
  if {$bond_pin eq ""} {
    utl::error FLW 904 "Port $port has no bond pad."
  }

  set bond [$bond_pin getBBox]
  set bterm [$block findBTerm $port]
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]
  $bpin setPlacementStatus FIRM

  set seam [$pad_pin getBBox]
  set x1 [$seam xMin]
  set y1 [$seam yMin]
  set x2 [$seam xMax]
  set y2 [$seam yMax]
  if {[$seam dx] < [$seam dy]} {
    if {($x1 + $x2) / 2 < $die_middle_x} {
      set x1 [expr {$x1 - $joint_reach}]
    } else {
      set x2 [expr {$x2 + $joint_reach}]
    }
  } else {
    if {($y1 + $y2) / 2 < $die_middle_y} {
      set y1 [expr {$y1 - $joint_reach}]
    } else {
      set y2 [expr {$y2 + $joint_reach}]
    }
  }
  set joint [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $joint $port_layer $x1 $y1 $x2 $y2 STRIPE
}
