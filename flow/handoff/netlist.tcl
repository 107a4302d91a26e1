read_db $::env(LAYOUT_DB)

# Bond pads, pad fillers, corners and core fill carry no logic. The bond pads of the supply
# pads would otherwise be written tied to constants.
set physical_only [list]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER PAD_SPACER CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(HANDOFF_SUPPLY_NETLIST)
