source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb

# SUPPLY NETS
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The ring takes TopMetal1 on its vertical sides and TopMetal2 on its horizontal ones, and
# is joined to the ten core supply pads.
define_pdn_grid -name core_grid -voltage_domains Core
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and are taken
# up to the TopMetal1 straps of the core grid.
define_pdn_grid -name sram_grid -macro -cells $sram_cells -grid_over_boundary -voltage_domains Core
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
