# Arguments: netlist, constraints, top, then the RTL files
lassign $argv netlist sdc top
set sources [lrange $argv 3 end]
set out_dir [file dirname $netlist]

# LIBRARIES
# Standard cells first: the first library sets the units.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wire loads come from the process layers, not from the library's wire load model.
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# CELLS
# Pads would serve as buffers, the delay cells belong to hold repair and the shift delay line,
# tri-state drivers and the bus holder have no use in the core, and dfrbp_2 is barred by the
# layout platform.
set_dont_use {sg13g2_IOPad* sg13g2_dlygate4sd* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the source stays under its own name and polarity, so that the
# sign-off register check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
synthesize -effort high -stages $out_dir/stages

# RESULTS
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $netlist
