set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] spare_cells.tcl]
read_db $::env(CHECK_LAYOUT)/kleve_chip.odb
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) != ""} {
  source $::env(CHECK_DAMAGE)
}
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
source $kit_flow/setRC.tcl
propagate_clocks
extract_parasitics -for_timing -ext_model_file $kit_flow/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set failures 0
proc verdict {name ok detail} {
  puts "CHECK [expr {$ok ? {pass} : {FAIL}}] $name: $detail"
  if {!$ok} { incr ::failures }
}

# Earliest and latest arrival of a clock edge at a pin, counted from that edge at the clock
# source: {early late edge}, or {} where the clock does not reach the pin.
proc sink_latency {scene pin clock} {
  set period [get_property [get_clocks $clock] period]
  set text [with_output_to_variable report { report_arrival -scene $scene -digits 4 $pin }]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) (\^|v)\) r (\S+):(\S+)} $line - name edge early late]
        && $name == $clock && $early != "---"} {
      set edge_time [expr {$edge == "^" ? 0.0 : $period / 2}]
      return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}] $edge]
    }
  }
  return {}
}

# FUNCTIONAL INSERTION AND SKEW
# Every edge-triggered flop and SRAM clock pin that clk reaches in func, on either edge and
# through the clock gates too. The divided, input and SPI clocks are other clocks and are
# left out. The flops that take the rising edge are also given alone, as the falling-edge
# ones pass the pad's slower falling edge and an inverter.
proc spread {rows} {
  set rows [lsort -real -index 1 $rows]
  lassign [lindex $rows 0] first_name first_late
  lassign [lindex $rows end] last_name last_late
  set earliest [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
  return [list $last_late [expr {$last_late - $first_late}] [expr {$last_late - $earliest}] $first_name $last_name]
}
set insertion_limit 3.5
set skew_limit 0.6
set_mode func
set candidates [all_registers -edge_triggered -clock_pins]
foreach scene {func_slow func_fast} {
  set flops {}
  set rising_flops {}
  set srams {}
  foreach pin $candidates {
    set latency [sink_latency $scene $pin clk]
    if {$latency == {}} { continue }
    lassign $latency early late edge
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $name $late $early]
    } else {
      lappend flops [list $name $late $early]
      if {$edge == "^"} { lappend rising_flops [list $name $late $early] }
    }
  }
  if {[llength $flops] == 0 || [llength $srams] == 0} {
    verdict "insertion $scene" 0 "clk reaches [llength $flops] flops and [llength $srams] SRAM clock pins"
    continue
  }
  lassign [spread [concat $flops $srams]] insertion - - - latest_pin
  lassign [spread $flops] - skew skew_ocv earliest_pin latest_flop
  lassign [spread $rising_flops] rising_insertion rising_skew
  lassign [spread $srams] sram_latest - - sram_earliest
  verdict "insertion $scene" [expr {$insertion <= $insertion_limit}] \
    [format "%.3f ns from the clk pad at %s, limit %.1f ns, over %d flops and %d SRAM clock pins" \
      $insertion $latest_pin $insertion_limit [llength $flops] [llength $srams]]
  verdict "skew $scene" [expr {$skew <= $skew_limit}] \
    [format "%.3f ns over %d flops from %s to %s, limit %.1f ns (%.3f ns from the earliest early arrival)" \
      $skew [llength $flops] $earliest_pin $latest_flop $skew_limit $skew_ocv]
  puts [format "INFO %s: %d flops on the rising edge, insertion %.3f ns, skew %.3f ns; SRAM clock pins up to %.3f ns" \
    $scene [llength $rising_flops] $rising_insertion $rising_skew $sram_latest]
}

# SHIFT GROUPS
# The flops of each group are found forward from its group mux, through buffers, inverters,
# delay cells, clock gates and the A1 side of the other test-mode muxes, which is the side
# that test mode selects. A flop reached through an odd number of inverters would shift on
# the falling edge.
proc group_flops {mux} {
  set flops {}
  set inverted_flops {}
  set seen {}
  set queue [list [list [[$mux findITerm X] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {$net == "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[string match sg13g2_mux2* $master] && $pin == "A1"} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_*lgcp* $master] && $pin == "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inverted]
      } elseif {$pin == "CLK" && [$inst findITerm SCD] != "NULL"} {
        if {$inverted} { lappend inverted_flops $inst } else { lappend flops $inst }
      }
    }
  }
  return [list $flops $inverted_flops]
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} { continue }
  if {[held_spare $inst]} { incr spare_flops } else { incr scan_flops }
}
set group_pins {}
set grouped 0
set inverted 0
set owner {}
set shared 0
for {set group 0} {$group < 4} {incr group} {
  set muxes [get_cells -hierarchical [lindex $shift_group_muxes $group]]
  if {[llength $muxes] != 1} {
    verdict "shift groups" 0 "[llength $muxes] cells match [lindex $shift_group_muxes $group]"
    continue
  }
  lassign [group_flops [$block findInst [get_full_name $muxes]]] flops inverted_flops
  incr inverted [llength $inverted_flops]
  foreach inst $flops {
    if {[dict exists $owner [$inst getName]]} { incr shared }
    dict set owner [$inst getName] $group
  }
  incr grouped [llength $flops]
  dict set group_pins $group [lmap inst $flops { get_pins "[$inst getName]/CLK" }]
}
verdict "shift groups" [expr {$grouped == $scan_flops && $inverted == 0 && $shared == 0}] \
  "[join [lmap group {0 1 2 3} { llength [dict get $group_pins $group] }] { + }] = $grouped of $scan_flops scan flops,\
   $inverted behind an odd number of inverters, $shared in two groups, $spare_flops held spare scan flops left out"

# SHIFT WINDOWS
# A group's window runs from its earliest early to its latest late arrival. The gap to the
# next group is taken without credit for the path the two share.
set window_gap 2.0
set_mode shift
foreach scene {shift_slow shift_fast} {
  set windows {}
  set gaps {}
  set untimed 0
  set previous_latest {}
  set narrowest inf
  for {set group 0} {$group < 4} {incr group} {
    set earliest inf
    set latest -inf
    foreach pin [dict get $group_pins $group] {
      set latency [sink_latency $scene $pin clk]
      if {$latency == {}} { incr untimed; continue }
      lassign $latency early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    lappend windows [format "%d: %.2f-%.2f" $group $earliest $latest]
    if {$previous_latest != {}} {
      set gap [expr {$earliest - $previous_latest}]
      lappend gaps [format %.2f $gap]
      set narrowest [expr {min($narrowest, $gap)}]
    }
    set previous_latest $latest
  }
  verdict "stagger $scene" [expr {$narrowest >= $window_gap && $untimed == 0}] \
    "windows [join $windows {, }] ns, gaps $gaps ns, at least $window_gap ns, $untimed flops untimed"
}

# HOLD BUFFERS
# Cells that hold repair inserted carry its name prefix. Fill, decap and pad cells are not
# cell area.
set hold_area_limit 0.08
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] == "CORE_SPACER"} { continue }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[string match sg13g2_dlygate* [$master getName]] && ![string match *shift_delay* [$inst getName]]} {
    incr other_delay_cells
  }
}
set hold_share [expr {$hold_area / $cell_area}]
verdict "hold buffers" [expr {$hold_share < $hold_area_limit}] \
  [format "%d cells of %.0f um2, %.2f%% of %.0f um2 cell area, limit %.0f%% (%d other delay cells outside the shift delay line)" \
    $hold_count $hold_area [expr {100 * $hold_share}] $cell_area [expr {100 * $hold_area_limit}] $other_delay_cells]

# PAD RING
# Pads by the die edge nearest to their centre
lassign [list [um [[$block getDieArea] xMin]] [um [[$block getDieArea] yMin]] \
  [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]] die_x0 die_y0 die_x1 die_y1
set pad_count 67
set core_supply_pads 5
set pads 0
set bond_pads 0
array set supply {}
foreach edge {north east south west} {
  foreach kind {vdd vss} { set supply($edge,$kind) 0 }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == $bondpad_master} { incr bond_pads; continue }
  if {![string match sg13g2_IOPad* $master]} { continue }
  incr pads
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [expr {$die_y1 - $y}] north [expr {$die_x1 - $x}] east [expr {$y - $die_y0}] south [expr {$x - $die_x0}] west]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  switch $master {
    sg13g2_IOPadVdd { incr supply($edge,vdd) }
    sg13g2_IOPadVss { incr supply($edge,vss) }
  }
}
set ring_faults {}
if {$pads != $pad_count} { lappend ring_faults "$pads pads" }
if {$bond_pads != $pads} { lappend ring_faults "$bond_pads bond pads for $pads pads" }
foreach kind {vdd vss} {
  set total 0
  foreach edge {north east south west} {
    incr total $supply($edge,$kind)
    if {$supply($edge,$kind) < 1} { lappend ring_faults "no core $kind pad on the $edge edge" }
  }
  if {$total != $core_supply_pads} { lappend ring_faults "$total core $kind pads" }
}
set per_edge [join [lmap edge {north east south west} { format "%s %d/%d" $edge $supply($edge,vdd) $supply($edge,vss) }] {, }]
verdict "pad ring" [expr {[llength $ring_faults] == 0}] \
  "$pads pads and $bond_pads bond pads, core VDD/VSS by edge $per_edge[expr {[llength $ring_faults] ? "; [join $ring_faults {; }]" : {}}]"

puts "CHECK [expr {$failures ? {FAIL} : {pass}}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
