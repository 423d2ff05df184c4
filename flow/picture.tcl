set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_lib/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit_flow/lef/bondpad_70x70.lef
read_lef $kit_lib/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit_lib/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

# The clock view shows the routed trunk and trees alone, the routing view every signal wire.
set view [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : "placement"}]
set options {}
switch $view {
  clock { set options {Nets/Signal false Nets/Power false Nets/Ground false} }
  routing { set options {Nets/Power false Nets/Ground false} }
}
set arguments {}
foreach {control value} $options {
  lappend arguments -display_option [list $control $value]
}
save_image -resolution 1.5 {*}$arguments $::env(FLOW_PICTURE)
