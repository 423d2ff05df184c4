source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/spare_cells.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/report_stage.tcl
source $kit_flow/setRC.tcl
propagate_clocks
set extraction [list -ext_model_file $kit_flow/rcx_patterns.rules]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# WIRE LENGTH BY LAYER
# Microns of wire on each metal, cuts on each via layer
set cut_above {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2}
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire == "NULL"} { return {} }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} { set via [$shape getVia] }
      dict incr lengths [dict get $::cut_above [[$via getBottomLayer] getName]]
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
  }
  return $lengths
}

# ROUTING LAYERS
# New wires go on Metal1 to Metal4. Metal1 is there for the pins.
set metal_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set metal_bottom Metal1
set metal_top Metal4
set_routing_layers -signal Metal2-$metal_top -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# RELEASE 1.2 FIGURES
extract_parasitics -for_timing {*}$extraction
report_stage METAL_START
set changed_pins {
  reject_zone {*reject_entry*/D *reject_cause*/D}
  read_bit0 {*response_data\[0\]*/D}
}
proc report_changed_pins {label} {
  foreach scene $::scenes {
    dict for {group patterns} $::changed_pins {
      foreach delay {max min} {
        set worst {}
        foreach pin [get_pins -hierarchical $patterns] {
          set slack [get_property [find_timing_paths -scenes $scene -path_delay $delay -to $pin] slack]
          if {$worst == {} || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
        }
        puts [format "%s %-12s %-11s %-5s slack %7.3f ns at %s" $label $scene $group \
          [expr {$delay == "max" ? "setup" : "hold"}] {*}$worst]
      }
    }
  }
}
report_changed_pins METAL_START

# START STATE
# Every cell is locked where it stands while the stage runs, and gets its own status back.
set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# START NETS BY QUERY
# The register bank's load and read gates of revision 2, checked against what the plan read
# from the release 1.2 netlist before anything is cut.
proc net_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst == "NULL"} { error "METAL no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} { error "METAL $inst_name/$pin is not connected" }
  return [$iterm getNet]
}
proc register_output {register} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regsub {\$_[A-Z0-9_]+$} $name {} plain] && $plain == $register} { return [[$inst findITerm Q] getNet] }
  }
  error "METAL no register $register"
}
proc expect {what net} {
  if {$net != $::start_net($what)} { error "METAL the netlist differs from the plan at $what: [$net getName]" }
}
set start_net(pulse) [register_output u_core.u_datapath.u_zone_scheduler.zone_reject_pulse]
set start_net(cause0) [register_output {u_core.u_reg_bank.reject_cause[0]}]
set start_net(cause1) [register_output {u_core.u_reg_bank.reject_cause[1]}]
set start_net(clear) [net_of eco_write_0b X]
set start_net(read_forced) [net_of eco_id_bit0 Y]
set start_net(read_bit0) [net_of eco_id_bit0 B_N]
set start_net(read_id) [net_of eco_read_id Y]
foreach gate {eco_hold_a eco_hold_b} {
  expect pulse [net_of $gate A]
  expect clear [net_of $gate C]
}
expect pulse [net_of eco_load B_N]
expect read_forced [net_of eco_read_data0 B1]
expect read_id [net_of eco_id_bit0 A]

# SPARE CELLS
# Each group goes to the nearest cluster, from the centroid of the start pins it joins, that has
# a free spare of every type it needs; inside it, the nearest spare of each type is taken.
# ID bit 0 needs no spare: the read data bit that eco_id_bit0 forces low during a read of ID is
# already 1 there, as revision 1 read it, so eco_read_data0 takes that bit instead.
set groups {
  load {
    pulse_n  sg13g2_inv_1   {A pulse}
    first    sg13g2_nor3_1  {A pulse_n B cause0 C cause1}
    take_n   sg13g2_a21oi_1 {A1 pulse A2 clear B1 first}
    take     sg13g2_inv_1   {A take_n}
  }
}
set rewired {
  load {eco_hold_a A first eco_hold_b A first eco_load B_N take}
  read {eco_read_data0 B1 read_bit0}
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] - cluster]} { continue }
  if {![held_spare $inst] || [spare_pin_covered $inst]} { continue }
  dict lappend free $cluster $inst
}

set taken {}
foreach {group cells} $groups {
  set points {}
  foreach {function master inputs} $cells {
    foreach {pin source} $inputs {
      if {[info exists start_net($source)]} {
        foreach iterm [$start_net($source) getITerms] {
          if {[$iterm getIoType] == "OUTPUT"} { lappend points [centre [$iterm getInst]] }
        }
      }
    }
  }
  foreach {name pin function} [dict get $rewired $group] { lappend points [centre [$block findInst $name]] }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

  set best {}
  dict for {cluster insts} $free {
    set need {}
    foreach {function master inputs} $cells { dict incr need $master }
    foreach inst $insts { if {[dict exists $need [[$inst getMaster] getName]]} { dict incr need [[$inst getMaster] getName] -1 } }
    if {[llength [lmap count [dict values $need] { expr {$count > 0 ? 1 : [continue]} }]]} { continue }
    set cx [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [centre $inst] 0 }]] / [llength $insts]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [centre $inst] 1 }]] / [llength $insts]}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best == {} || $distance < [lindex $best 1]} { set best [list $cluster $distance] }
  }
  if {$best == {}} { error "METAL no cluster has the spares of group $group" }
  lassign $best cluster distance
  puts [format "METAL group %s: pins centred at %.1f %.1f, cluster %s %.1f um away" $group $x $y $cluster $distance]

  foreach {function master inputs} $cells {
    set choice {}
    foreach inst [dict get $free $cluster] {
      if {[[$inst getMaster] getName] != $master || [dict exists $taken $inst]} { continue }
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$choice == {} || $distance < [lindex $choice 1]} { set choice [list $inst $distance] }
    }
    dict set taken [lindex $choice 0] 1
    set cell($function) [lindex $choice 0]
    set inputs_of($function) $inputs
  }
}

# NEW NETS AND CONNECTIONS
global_route -start_incremental
# The spare cells and the tie nets they leave are dont_touch from release 1.2, which forbids
# a new connection, so the mark is lifted on what this stage edits and set again after.
set touched {}
set ties_left {}
set marked {}
foreach source [array names start_net] {
  if {[$start_net($source) isDoNotTouch]} { $start_net($source) setDoNotTouch 0; lappend marked $start_net($source) }
}
foreach function [array names cell] {
  if {[info exists start_net($function)]} { error "METAL $function names a start net and a new one" }
  set net [odb::dbNet_create $block rev3_$function]
  set start_net($function) $net
  dict set touched [$net getName] new
}
foreach function [lsort [array names cell]] {
  set inst $cell($function)
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[$iterm getIoType] == "OUTPUT"} {
      $iterm connect $start_net($function)
      continue
    }
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    dict lappend ties_left [$tie getName] [[$iterm getMTerm] getName]
    dict set touched [$tie getName] tie
    $iterm disconnect
    $iterm connect $start_net([dict get $inputs_of($function) [[$iterm getMTerm] getName]])
  }
  $inst setDoNotTouch 1
  puts [format "METAL %-9s %-24s at %7.1f %7.1f: %s" $function [$inst getName] {*}[centre $inst] \
    [join [lmap {pin source} $inputs_of($function) { format "%s %s" $pin [$start_net($source) getName] }] {, }]]
}
foreach {group list} $rewired {
  foreach {name pin function} $list {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    dict set touched [[$iterm getNet] getName] start
    set mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $start_net($function)
    $inst setDoNotTouch $mark
    puts "METAL $name/$pin joins [$start_net($function) getName]"
  }
}
foreach source {pulse cause0 cause1 clear read_bit0} { dict set touched [$start_net($source) getName] start }

# eco_id_bit0 is left with its inputs and no load, and its output net goes.
set forced [$start_net(read_forced) getName]
if {[llength [$start_net(read_forced) getITerms]] != 1} { error "METAL $forced still has loads" }
dict set touched $forced removed
set removed_lengths [layer_lengths $start_net(read_forced)]
odb::dbNet_destroy $start_net(read_forced)
puts "METAL eco_id_bit0/Y leaves $forced, which goes"
foreach net $marked { $net setDoNotTouch 1 }
dict for {name pins} $ties_left {
  set net [$block findNet $name]
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm getIoType] == "INPUT" ? 1 : [continue]} }]]
  if {$loads == 0} { error "METAL tie net $name is left with no load" }
  $net setDoNotTouch 1
  puts "METAL tie net $name leaves [join $pins {, }], $loads loads kept"
}
puts "METAL [dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"

# HELD WIRES
# Each touched net loses its wire and is routed again. Every other net is special while the
# router runs, so that it routes around their wires instead of moving them.
set before {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    dict set before $name $removed_lengths
    continue
  }
  dict set before $name [layer_lengths $net]
  if {[$net getWire] != "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set specialized {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  $net setSpecial
  lappend specialized $net
}
puts "METAL [llength $specialized] start nets held as special"

global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -bottom_routing_layer $metal_bottom -top_routing_layer $metal_top
set violations [detailed_route_num_drvs]
puts "METAL router violations $violations"
foreach net $specialized { $net clearSpecial }
set antennas [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]
puts "METAL antenna violations $antennas"
if {$violations || $antennas} { error "METAL the routes of the change are not clean" }

# NETS REROUTED BY LAYER
# Wire length in microns on each metal, and the number of cuts on each via layer
set outside {}
set report [open $::env(FLOW_OUT)/nets_rerouted.txt w]
puts $report "# net, kind: layer before -> after (metal in um, vias in cuts)"
foreach name [lsort [dict keys $touched]] {
  set old_lengths [dict get $before $name]
  set net [$block findNet $name]
  set new_lengths [expr {$net == "NULL" ? {} : [layer_lengths $net]}]
  set line "$name, [dict get $touched $name]:"
  foreach layer [lsort -unique [concat [dict keys $old_lengths] [dict keys $new_lengths]]] {
    set old [expr {[dict exists $old_lengths $layer] ? [dict get $old_lengths $layer] : 0}]
    set new [expr {[dict exists $new_lengths $layer] ? [dict get $new_lengths $layer] : 0}]
    if {[string match Metal* $layer] || [string match TopMetal* $layer]} {
      append line [format " %s %.1f -> %.1f;" $layer [um $old] [um $new]]
    } else {
      append line " $layer $old -> $new;"
    }
    if {$new > 0 && $layer ni $metal_layers} { lappend outside $name }
  }
  puts $report $line
}
close $report
puts "METAL [dict size $touched] nets rerouted, [llength [lsort -unique $outside]] with wires outside [join $metal_layers {, }]"
if {[llength $outside]} { error "METAL wires outside the change's layers on [join [lsort -unique $outside] {, }]" }

# CELLS ADDED, MOVED, REMOVED AND RESIZED
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { incr added; continue }
  lassign [dict get $start_cells $name] master place orient
  if {$master != [[$inst getMaster] getName]} { incr resized }
  if {$place != [$inst getLocation] || $orient != [$inst getOrient]} { incr moved }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
puts "METAL cells added $added, moved $moved, removed $removed, resized $resized"
if {$added || $moved || $removed || $resized} { error "METAL the base layers changed" }

dict for {inst status} $start_status { $inst setPlacementStatus $status }
write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
write_verilog -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip_pg.v

# REPORTS
extract_parasitics -for_timing {*}$extraction
report_stage METAL_FINAL
report_changed_pins METAL_FINAL
foreach scene {func_slow func_fast} {
  foreach delay {max min} {
    foreach function [lsort [array names cell]] {
      report_checks -scenes $scene -path_delay $delay -through [get_pins [$cell($function) getName]/*] \
        -format full_clock_expanded -fields {cap slew} -digits 3 >> $::env(FLOW_OUT)/new_paths.rpt
    }
  }
}
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt
