# Maps the new logic of a metal-only patch onto the spare kinds. The command is given the
# Liberty file, the logic, its top and the netlist to write, then the allowed cells.
ECO_MAP := $(SYNTHESIS) tools/eco_map.tcl
ECO_MAP_INPUTS := tools/eco_map.mk tools/eco_map.tcl
