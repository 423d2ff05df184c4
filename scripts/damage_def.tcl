source [file join [file dirname [info script]] .. flow kit.tcl]
read_def $::env(FLOW_DEF)
source $::env(DAMAGE)
write_def $::env(DAMAGE_OUT).def
write_verilog -remove_cells {sg13g2_fill*} $::env(DAMAGE_OUT).v
