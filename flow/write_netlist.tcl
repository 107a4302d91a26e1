read_db $::env(LAYOUT_DB)

# Bond pads, corners and fillers carry no logic, and the bond pads' pins have no direction.
set physical_only [list]
foreach master [list bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 \
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2] {
  lappend physical_only $master
}
write_verilog -remove_cells $physical_only $::env(LAYOUT_NETLIST)
