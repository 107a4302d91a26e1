lassign $argv netlist stages reports
set sources [lrange $argv 3 end]

# LIBRARIES

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Pads only where the RTL puts them, and no extra gating cells or the slow double-drive flop.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

# REGISTERS

# Every RTL register keeps its name and polarity, so sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# DESIGN

read_rtl -top brookite {*}$sources
link_design brookite
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# The clock gates are instantiated in their own wrapper and stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $stages
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
