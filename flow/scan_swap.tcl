source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable from its pad into the core
set scan_enable [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
if {$scan_enable == "NULL"} {
  error "scan swap: the pad $scan_enable_pad drives no net"
}

# SWAP
# Each flop is rebuilt on its scan twin under the same name and nets. Until the chains are
# stitched after placement, SCE takes the scan enable and SCD the flop's own Q.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} { continue }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
global_connect

# Any flop left without a twin is an error.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] == "CORE" && [$inst findITerm SCE] == "NULL"
      && [$inst findITerm CLK] != "NULL" && ![string match *lgcp* [$master getName]]
      && ![string match *dl* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "SCAN swapped $swapped flops to their scan twins"
if {[llength $plain]} {
  error "scan swap: [llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
