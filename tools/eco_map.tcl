lassign $argv liberty source top netlist
set cells [lrange $argv 4 end]

# Only the kinds that the spare clusters hold, and the fewest of them.
read_liberty $liberty
set_dont_use *
unset_dont_use $cells
set_thread_count 1

read_verilog $source
link_design $top
synthesize -effort max -goal area
report_cell_usage
write_verilog $netlist
