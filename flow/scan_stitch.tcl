source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
read_sdc $::env(FLOW_SDC)
source $kit_flow/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] != "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# SHIFT CLOCK GROUPS
# A flop's group is the group mux that its clock comes from in shift. Every clock mux on the
# way selects its second input in test mode; buffers and inverters are passed.
set group_of_mux {}
set group_net {}
for {set group 0} {$group < 4} {incr group} {
  set muxes [get_cells -hierarchical [lindex $shift_group_muxes $group]]
  if {[llength $muxes] != 1} {
    error "scan stitch: [llength $muxes] cells match [lindex $shift_group_muxes $group]"
  }
  set mux [$block findInst [get_full_name [lindex $muxes 0]]]
  dict set group_of_mux [$mux getName] $group
  dict set group_net $group [[$mux findITerm X] getNet]
}

set group_of_net {}
proc shift_group {net} {
  set start [$net getName]
  if {[dict exists $::group_of_net $start]} { return [dict get $::group_of_net $start] }
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver == "NULL"} { error "scan stitch: clock net $start has no driver in the core" }
    set inst [$driver getInst]
    if {[dict exists $::group_of_mux [$inst getName]]} {
      dict set ::group_of_net $start [dict get $::group_of_mux [$inst getName]]
      return [dict get $::group_of_mux [$inst getName]]
    }
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[$inst findITerm GCLK] != "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        error "scan stitch: clock of $start passes [$inst getName] ([[$inst getMaster] getName])"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  error "scan stitch: clock net $start reaches no group mux"
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL"} { lappend flops $inst }
}
set group_of {}
foreach inst $flops {
  dict set group_of [$inst getName] [shift_group [[$inst findITerm CLK] getNet]]
}

# UNITS
# A synchronizer's first stage is always followed by its own second stage, so that no chain
# segment ends on it.
set partner {}
foreach inst $flops {
  if {![string match $synchronizer_first_stage [$inst getName]]} { continue }
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "D" && [[$iterm getInst] findITerm SCD] != "NULL"} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    error "scan stitch: first stage [$inst getName] drives [llength $second] flops"
  }
  dict set partner [$inst getName] [lindex $second 0]
}
set second_stages [lmap inst [dict values $partner] { $inst getName }]

set units {}
for {set group 0} {$group < 4} {incr group} { dict set units $group {} }
foreach inst $flops {
  set name [$inst getName]
  if {$name in $second_stages} { continue }
  set unit [list $inst]
  if {[dict exists $partner $name]} { lappend unit [dict get $partner $name] }
  dict lappend units [dict get $group_of $name] $unit
}

for {set group 0} {$group < 4} {incr group} {
  set count 0
  foreach unit [dict get $units $group] { incr count [llength $unit] }
  puts "STITCH group $group: $count flops"
}

# PORT REGISTERS
# The chain ends are clocked apart from the rest of the shift clock by the stagger, and
# sign-off lets registers clocked apart stand only outside the functional port paths. So no
# chain may start or end on a flop of such a path (from the data inputs, or to any output), nor
# in a port clock's domain, where the scan-in path would make a head a port register.
set port_flops {}
foreach cell [all_registers -clock [get_clocks $port_clocks] -cells] {
  dict set port_flops [get_full_name $cell] 1
}
set data_inputs [get_ports $functional_data_inputs]
set port_pins [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $port_pins {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { continue }
  dict set port_flops [string range $name 0 [expr {[string last / $name] - 1}]] 1
}
puts "STITCH [dict size $port_flops] cells on functional port paths"
if {[dict size $port_flops] == 0} { error "scan stitch: no cell found on a functional port path" }
proc port_free {unit} {
  foreach inst $unit {
    if {[dict exists $::port_flops [string map {\\[ [ \\] ]} [$inst getName]]]} { return 0 }
  }
  return 1
}

# SLICES
# Each group is cut into one slice a chain, by height, with equal flop counts. Chain 0 takes
# the southern slice, next to its scan-in pad.
set slices {}
for {set group 0} {$group < 4} {incr group} {
  set group_units [dict get $units $group]
  set total 0
  foreach unit $group_units { incr total [llength $unit] }
  set sorted [lsort -real -index 1 [lmap unit $group_units { list $unit [lindex [center [lindex $unit 0]] 1] }]]
  set chain 0
  set count 0
  for {set k 0} {$k < $scan_chains} {incr k} { dict set slices $group,$k {} }
  foreach entry $sorted {
    set unit [lindex $entry 0]
    dict lappend slices $group,$chain $unit
    incr count [llength $unit]
    if {$chain < $scan_chains - 1 && $count >= round(double($total) * ($chain + 1) / $scan_chains)} { incr chain }
  }
}

# CHAIN ENDS
# Each chain starts and ends on a register named in the settings, which moves into the
# chain's slice if the cut by height put it elsewhere. Named ends keep the sign-off's list of
# registers clocked apart the same from one layout to the next.
proc register_name {inst} {
  return [regsub {\$.*$} [string map {\\[ [ \\] ]} [$inst getName]] {}]
}
proc move_unit {name group chain where} {
  foreach key [dict keys $::slices $group,*] {
    set slice [dict get $::slices $key]
    for {set index 0} {$index < [llength $slice]} {incr index} {
      set unit [lindex $slice $index]
      if {[lsearch -exact [lmap inst $unit { register_name $inst }] $name] < 0} { continue }
      if {![port_free $unit]} { error "scan stitch: chain end $name lies on a functional port path" }
      set slice [lreplace $slice $index $index]
      set target [expr {$key == "$group,$chain" ? $slice : [dict get $::slices $group,$chain]}]
      if {$key != "$group,$chain"} {
        # The chain's unit nearest in height to the end, and of its size, goes the other way,
        # so every chain keeps its share of the group.
        set moved_y [lindex [center [lindex $unit 0]] 1]
        set best -1
        set best_distance inf
        set position 0
        foreach other $target {
          set names [lmap inst $other { register_name $inst }]
          set named [expr {[llength [lsearch -all -inline -exact [concat $::scan_chain_heads $::scan_chain_tails] [lindex $names 0]]] > 0}]
          set distance [expr {abs([lindex [center [lindex $other 0]] 1] - $moved_y)}]
          if {!$named && [llength $other] == [llength $unit] && $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        if {$best < 0} { error "scan stitch: no unit of chain $chain can take the place of $name" }
        # It joins the end of the other slice that holds no named end.
        if {$where == "first"} {
          lappend slice [lindex $target $best]
        } else {
          set slice [linsert $slice 0 [lindex $target $best]]
        }
        set target [lreplace $target $best $best]
      }
      dict set ::slices $key $slice
      if {$where == "first"} {
        dict set ::slices $group,$chain [concat [list $unit] $target]
      } else {
        dict set ::slices $group,$chain [concat $target [list $unit]]
      }
      return
    }
  }
  error "scan stitch: chain end $name is no flop of group $group"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  move_unit [lindex $scan_chain_heads $chain] 0 $chain first
  move_unit [lindex $scan_chain_tails $chain] 3 $chain last
}

# ORDER
# Within a slice the next unit is the nearest one to the last, starting where the previous
# group ended or at the scan-in pad.
proc nearest_order {units start} {
  set order {}
  lassign $start x y
  set left $units
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $left {
      lassign [center [lindex $unit 0]] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $unit
    lassign [center [lindex $unit end]] x y
  }
  return $order
}

# ENDS
# The chain end drives the scan input of the multiplexer in front of out_data[k], found back
# from the pad through the buffers that repair put there.
proc scan_out_mux {pad_name} {
  set net [[[$::block findInst $pad_name] findITerm c2p] getNet]
  for {set step 0} {$step < 16} {incr step} {
    set inst [[net_driver $net] getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} { return $inst }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  error "scan stitch: no multiplexer in front of $pad_name"
}
proc verilog_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster $tie_high_master]
set chains_file [open $::env(FLOW_OUT)/chains.txt w]
puts $chains_file "# scan_in CHAIN PAD, then CHAIN POSITION GROUP KIND INSTANCE from scan-in to scan-out, then scan_out CHAIN PAD MUX"
set lengths {}
set new_nets 0

# A flop whose output is a clock source (the output clock divider) hands its scan data on
# through a buffer of its own, so that hold repair can delay the scan path without touching
# the clock.
proc drives_clock {net} {
  set nets [list $net]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] != "INPUT"} { continue }
        if {[[$iterm getMTerm] getName] in {CLK GATE_N}} { return 1 }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|mux2)} [[$inst getMaster] getName]]} { continue }
        foreach output [$inst getITerms] {
          if {[$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}
set scan_buffer [$db findMaster $scan_buffer_master]
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] == "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
    $iterm connect $net
  }
  set net [$iterm getNet]
  if {[drives_clock $net]} {
    set name "scan_isolate_[incr ::new_nets]"
    set buffer [odb::dbInst_create $::block $::scan_buffer $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm X] connect $net
    puts "STITCH [$inst getName] drives a clock; its scan data passes $name"
  }
  return $net
}

# STITCH
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_pad [$block findInst [format $scan_in_pad $chain]]
  set out_pad_name [format $scan_out_pad $chain]
  set scan_in [[$in_pad findITerm p2c] getNet]
  set out_mux [scan_out_mux $out_pad_name]
  puts $chains_file "scan_in $chain [$in_pad getName]"

  set previous_net $scan_in
  set previous_group -1
  set previous_inst {}
  set position 0
  set point [center $in_pad]
  set flop_count 0
  set wire 0.0
  set longest_hop 0.0
  for {set group 0} {$group < 4} {incr group} {
    set slice [dict get $slices $group,$chain]
    if {$group == 0} {
      set head [lindex $slice 0]
      set order [concat [list $head] [nearest_order [lrange $slice 1 end] [center [lindex $head end]]]]
    } elseif {$group == 3} {
      set order [concat [nearest_order [lrange $slice 0 end-1] $point] [list [lindex $slice end]]]
    } else {
      set order [nearest_order $slice $point]
    }
    if {$group < 3 && ![port_free [lindex $order end]]} {
      # The lockup latch after the group takes the core clock in func, so the flop before it
      # must be of the core clock's domain too. The last such unit moves to the end.
      for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {[port_free [lindex $order $index]]} { break }
      }
      if {$index == 0} { error "scan stitch: chain $chain has no core clock flop to end group $group" }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    foreach unit $order {
      foreach inst $unit {
        if {$previous_group >= 0 && $group != $previous_group} {
          # Lockup latch on the launching group's clock: it holds while that clock is high,
          # past the later edge of the next group.
          set name "scan_lockup_${chain}_${previous_group}"
          set latch [odb::dbInst_create $block $lockup $name]
          set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
          set tie_net [odb::dbNet_create $block "${name}_high"]
          set latch_net [odb::dbNet_create $block "${name}_q"]
          lassign [$previous_inst getLocation] x y
          foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
          }
          [$tie findITerm L_HI] connect $tie_net
          [$latch findITerm RESET_B] connect $tie_net
          [$latch findITerm D] connect $previous_net
          [$latch findITerm GATE_N] connect [dict get $group_net $previous_group]
          [$latch findITerm Q] connect $latch_net
          puts $chains_file "$chain $position $previous_group lockup [verilog_name $latch]"
          incr position
          set previous_net $latch_net
        }
        if {$previous_inst != {}} {
          lassign [center $previous_inst] px py
        } else {
          lassign [center $in_pad] px py
        }
        lassign [center $inst] cx cy
        set hop [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}]
        set wire [expr {$wire + $hop}]
        set longest_hop [expr {max($longest_hop, $hop)}]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        puts $chains_file "$chain $position $group flop [verilog_name $inst]"
        incr position
        incr flop_count
        set previous_net [q_net $inst]
        set previous_group $group
        set previous_inst $inst
      }
      set point [center $previous_inst]
    }
  }
  puts $chains_file "scan_out $chain $out_pad_name [verilog_name $out_mux]"
  set end_pin [$out_mux findITerm A1]
  $end_pin disconnect
  $end_pin connect $previous_net
  lappend lengths $flop_count
  puts [format "STITCH chain %d: %d flops from %s to %s, %.0f um of scan wire, longest hop %.0f um" \
    $chain $flop_count [$in_pad getName] $out_pad_name $wire $longest_hop]
}
close $chains_file
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "STITCH %d flops in %d chains, %d to %d long (%.1f%% apart), %d units kept together" \
  [llength $flops] $scan_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
  [dict size $partner]]

# SCAN ENABLE AND LOADS
# The new scan connections add a load to every flop output; repair gives the scan enable and
# the scan-in pads their buffer trees.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

set scan_enable [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
proc tree_depth {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} { lappend loads [$iterm getInst] }
  }
  set deepest $depth
  set widest [llength $loads]
  foreach inst $loads {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] == "OUTPUT" ? $iterm : [continue]} }] 0]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_inv* [[$inst getMaster] getName]]} {
      lassign [tree_depth [$output getNet] [expr {$depth + 1}]] below below_width
      set deepest [expr {max($deepest, $below)}]
      set widest [expr {max($widest, $below_width)}]
    }
  }
  return [list $deepest $widest]
}
lassign [tree_depth $scan_enable 0] levels fanout
puts "STITCH scan enable tree: $levels buffer levels, largest fanout $fanout"

# REPORTS
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt
puts "STITCH worst setup slack [format %.3f [sta::worst_slack -max]] ns"
report_design_area

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
