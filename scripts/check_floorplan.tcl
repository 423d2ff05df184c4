set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/pin_order.tcl
source [file join [file dirname [info script]] spare_cells.tcl]
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set failures 0
proc verdict {name ok detail} {
  puts "CHECK [expr {$ok ? {pass} : {FAIL}}] $name: $detail"
  if {!$ok} { incr ::failures }
}
proc box_list {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}]
}
set core [box_list [$block getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  switch -glob -- $type {
    BLOCK* { lappend macros $inst }
    CORE_SPACER - CORE_ANTENNACELL {}
    CORE* { lappend cells $inst }
    PAD* { lappend pads $inst }
  }
}

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= 100.0 * $core_utilization}] \
  [format "%.1f%% of the core (%.0f um2 cells, %.0f um2 macros), target at most %.0f%%" \
    $utilization $cell_area $macro_area [expr {100.0 * $core_utilization}]]

# MACROS
# Inside the core, on whole sites and rows, apart by the channel, clear of the output strip.
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set placement_faults {}
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  if {![$inst isFixed]} { lappend placement_faults "$name is not fixed" }
  if {$x0 < $core_llx - 1e-3 || $y0 < $core_lly - 1e-3 || $x1 > $core_urx + 1e-3 || $y1 > $core_ury + 1e-3} {
    lappend placement_faults "$name leaves the core"
  }
  set column [expr {($x0 - $core_llx) / $site_width}]
  set rank [expr {($y0 - $core_lly) / $row_height}]
  if {abs($column - round($column)) > 1e-3 || abs($rank - round($rank)) > 1e-3} {
    lappend placement_faults "$name is off the site grid"
  }
  if {$x1 > $core_urx - $output_strip + 1e-3} {
    lappend placement_faults "$name lies in the output strip"
  }
  foreach other $macros {
    if {$other == $inst || [string compare [$other getName] $name] < 0} { continue }
    lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$gap < $macro_channel - 1e-3} {
      lappend placement_faults [format "%s and %s are %.1f um apart" $name [$other getName] $gap]
    }
  }
}
verdict macro_placement [expr {[llength $macros] == 7 && [llength $placement_faults] == 0}] \
  "[llength $macros] macros; [expr {[llength $placement_faults] ? [join $placement_faults {; }] : [format "legal, channels at least %.0f um" $macro_channel]}]"

# Signal pins face a free logic channel of the pin channel's depth: the schedule SRAM faces
# south, and the coefficient and frame buffer SRAMs face their partner across the channel.
set facing_faults {}
set facings {}
array set facing {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
    lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
    set pin_y [expr {$pin_y + ($py0 + $py1) / 2}]
    incr pin_count
  }
  set pin_y [expr {$pin_y / $pin_count}]
  if {$pin_y < ($y0 + $y1) / 2} {
    set facing($inst) south
    set channel [list $x0 [expr {$y0 - $pin_channel}] $x1 $y0]
  } else {
    set facing($inst) north
    set channel [list $x0 $y1 $x1 [expr {$y1 + $pin_channel}]]
  }
  lappend facings "[lindex [split [$inst getName] .] end-1] [$inst getOrient] $facing($inst)"
  lassign $channel cx0 cy0 cx1 cy1
  if {$cy0 < $core_lly - 1e-3 || $cy1 > $core_ury + 1e-3} {
    lappend facing_faults "[$inst getName] faces the core edge"
  }
  foreach other $macros {
    if {$other != $inst && [overlap $channel [box_list [$other getBBox]]]} {
      lappend facing_faults "[$inst getName] faces [$other getName] closer than $pin_channel um"
    }
  }
}
foreach inst $macros {
  set name [$inst getName]
  if {[string match *u_schedule_ram* $name]} {
    if {$facing($inst) != "south"} { lappend facing_faults "$name faces $facing($inst), not south" }
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set partner {}
  foreach other $macros {
    if {$other == $inst || [[$other getMaster] getName] != [[$inst getMaster] getName]} { continue }
    lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
    if {min($x1, $ox1) - max($x0, $ox0) <= 0} { continue }
    if {$facing($inst) == "north" && $facing($other) == "south"} {
      set gap [expr {$oy0 - $y1}]
    } elseif {$facing($inst) == "south" && $facing($other) == "north"} {
      set gap [expr {$y0 - $oy1}]
    } else {
      continue
    }
    if {$gap >= $pin_channel - 1e-3 && $gap <= $pin_channel + 2 * $row_height} { set partner [$other getName] }
  }
  if {$partner == ""} { lappend facing_faults "$name has no partner facing it across the pin channel" }
}
verdict macro_orientation [expr {[llength $facing_faults] == 0}] \
  "[expr {[llength $facing_faults] ? [join $facing_faults {; }] : [join $facings {, }]}]"

# KEEP-OUTS
# No cell in a macro's halo. Soft blockages keep the spread cells out, and legalization may
# put a few there, so they are held to a fifth of their area.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend blockages [box_list [$blockage getBBox]] }
}
set halo_cells 0
set blocked_area 0.0
set blockage_area 0.0
foreach blocked $blockages {
  lassign $blocked x0 y0 x1 y1
  set blockage_area [expr {$blockage_area + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach inst $cells {
  set box [box_list [$inst getBBox]]
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    if {[overlap $box $halo]} { incr halo_cells }
  }
  foreach blocked $blockages {
    if {[overlap $box $blocked]} {
      set master [$inst getMaster]
      set blocked_area [expr {$blocked_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
set blocked_share [expr {$blockage_area > 0 ? $blocked_area / $blockage_area : 1.0}]
verdict keep_outs [expr {$halo_cells == 0 && [llength $blockages] > 0 && $blocked_share <= 0.2}] \
  [format "%d cells in macro halos of %.0f um; %d soft blockages %.1f%% filled" \
    $halo_cells $macro_halo [llength $blockages] [expr {100 * $blocked_share}]]

# PADS
# Each edge holds its pads in the table's order; supply pads never abut another pad.
lassign [box_list [$block getDieArea]] - - die_side
set side_faults {}
set filler_width [um [[[ord::get_db] findMaster [lindex $io_filler_masters end]] getWidth]]
foreach edge {north east south west} {
  set previous {}
  set previous_end -1
  foreach name $pad_order($edge) {
    set inst [$block findInst $name]
    if {$inst == "NULL"} { lappend side_faults "$name is missing"; continue }
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    switch $edge {
      north { set on_edge [expr {$y1 > $core_ury}]; set start $x0; set end $x1 }
      south { set on_edge [expr {$y0 < $core_lly}]; set start $x0; set end $x1 }
      east  { set on_edge [expr {$x0 > $core_urx}]; set start $y0; set end $y1 }
      west  { set on_edge [expr {$x1 < $core_llx}]; set start $y0; set end $y1 }
    }
    if {!$on_edge} { lappend side_faults "$name is not on the $edge edge" }
    if {$start < $previous_end} { lappend side_faults "$name is out of order after $previous" }
    set supply [string match *IOPad*V* [[$inst getMaster] getName]]
    if {$previous != "" && $start - $previous_end < $filler_width - 1e-3 && ($supply || $previous_supply)} {
      lappend side_faults "$name abuts $previous"
    }
    set previous $name
    set previous_end $end
    set previous_supply $supply
  }
}
set north_first [lindex $pad_order(north) 0]
if {$north_first != "u_pad_clk"} { lappend side_faults "the first north pad is $north_first" }
foreach {edge clock bus} {west u_pad_in_clk u_pad_in_data_* east u_pad_out_clk u_pad_out_*} {
  set position [lsearch $pad_order($edge) $clock]
  set before [llength [lsearch -all [lrange $pad_order($edge) 0 [expr {$position - 1}]] $bus]]
  set after [llength [lsearch -all [lrange $pad_order($edge) [expr {$position + 1}] end] $bus]]
  if {abs($before - $after) > 1} { lappend side_faults "$clock has $before bus pads before it and $after after" }
}
foreach edge {north east south west} {
  foreach kind {vdd vss} {
    if {[llength [lsearch -all $pad_order($edge) u_pad_${kind}_*]] < 1} { lappend side_faults "no core $kind pad on the $edge edge" }
  }
}
verdict pin_sides [expr {[llength $side_faults] == 0}] \
  "[llength $pads] pad ring cells; [expr {[llength $side_faults] ? [join $side_faults {; }] : {every pad on its edge in order}}]"

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5; only the supplies use the top metals.
set top_signal [lindex [split $signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer != "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires; break }
  }
}
verdict routing_layers [expr {$top_signal == "Metal5" && $high_wires == 0}] \
  "signal layers $signal_layers, clock layers $clock_layers, $high_wires signal nets above $top_signal"

# SCAN
set plain_flops 0
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$inst findITerm SCD] != "NULL"} {
    if {[held_spare $inst]} { incr spare_flops } else { incr scan_flops }
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} { incr plain_flops }
}
verdict scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $plain_flops flops without scan, $spare_flops held spare scan flops"

# TOPMETAL2 SPACING
# A TopMetal2 line wider than 5 um keeps 5 um to any line beside it over more than 50 um.
set tm2 {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] != "TopMetal2"} { continue }
      lappend tm2 [concat [box_list $sbox] [$net getName]]
    }
  }
}
set spacing_faults 0
set worst_spacing {}
set count [llength $tm2]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $tm2 $i] ax0 ay0 ax1 ay1 anet
  set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $tm2 $j] bx0 by0 bx1 by1 bnet
    set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {max($a_width, $b_width) <= 5.0} { continue }
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$x_gap > 0 && $y_gap < 0} {
      set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap $x_gap
    } elseif {$y_gap > 0 && $x_gap < 0} {
      set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set gap $y_gap
    } else {
      continue
    }
    if {$run > 50.0 && $gap < 5.0 - 1e-3} {
      incr spacing_faults
      if {$worst_spacing == ""} { set worst_spacing [format "%s and %s %.2f um apart over %.0f um at %.0f %.0f" $anet $bnet $gap $run $ax0 $ay0] }
    }
  }
}
verdict topmetal2_spacing [expr {$spacing_faults == 0 && $count > 0}] \
  "$count supply lines, $spacing_faults pairs closer than 5 um [expr {$spacing_faults ? $worst_spacing : {}}]"

# SCAN CHAINS
# Each chain is traced from its scan-in pad through scan data pins, lockup latches, buffers,
# inverters and delay cells to the multiplexer in front of its scan-out pad.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { return $iterm }
  }
  return NULL
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT" && [$iterm getSigType] == "SIGNAL"} { return [$iterm getNet] }
  }
  return NULL
}
proc passes_data {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
                [string match sg13g2_dlygate* $master]}]
}

set group_of_mux {}
for {set group 0} {$group < 4} {incr group} {
  foreach inst [$block getInsts] {
    if {[string match [lindex $shift_group_muxes $group] [$inst getName]]} { dict set group_of_mux [$inst getName] $group }
  }
}
proc shift_group {net} {
  for {set step 0} {$step < 64 && $net != "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver == "NULL"} { return -1 }
    set inst [$driver getInst]
    if {[dict exists $::group_of_mux [$inst getName]]} { return [dict get $::group_of_mux [$inst getName]] }
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[passes_data $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GCLK] != "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# Scan pins reached from a net through buffers, inverters and delay cells
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SCD" || ($pin == "D" && [[$inst getMaster] getName] == $::lockup_master)} {
        lappend found $iterm
      } elseif {$pin == "A1" && [dict exists $::out_muxes [$inst getName]]} {
        lappend found $iterm
      } elseif {[passes_data $inst] && [output_net $inst] != "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# The multiplexer in front of each scan-out pad
set out_muxes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [$block findInst [format $scan_out_pad $chain]]
  set net [expr {$pad == "NULL" ? "NULL" : [[$pad findITerm c2p] getNet]}]
  for {set step 0} {$step < 16 && $net != "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver == "NULL"} { break }
    set inst [$driver getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} { dict set out_muxes [$inst getName] $chain; break }
    set net [expr {[passes_data $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
  }
}

# Held spare flops stay out of the chains. Flops that joined a chain after the stitch, found
# against its chain list when one is given, are left out of that group's share balance.
set scan_total 0
foreach inst $cells {
  if {[$inst findITerm SCD] != "NULL" && ![held_spare $inst]} { incr scan_total }
}
set stitched {}
if {[info exists ::env(FLOW_STITCH_CHAINS)]} {
  foreach line [split [read [open $::env(FLOW_STITCH_CHAINS)]] \n] {
    if {[llength $line] == 5 && [string is integer [lindex $line 0]]} { dict set stitched [lindex $line 4] 1 }
  }
}
set added_after 0
array set added_share {}
set chain_faults {}
set lengths {}
set visited 0
array set group_share {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [$block findInst [format $scan_in_pad $chain]]
  if {$pad == "NULL"} { lappend chain_faults "chain $chain has no scan-in pad"; continue }
  set net [[$pad findITerm p2c] getNet]
  set flops 0
  set lockups 0
  set group 0
  set pending_lockup -1
  set last {}
  set ended 0
  for {set step 0} {$step < 2 * $scan_total + 64} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain has [llength $loads] scan loads after [expr {$last == {} ? {its scan-in pad} : $last}]"
      break
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "A1"} {
      if {[dict get $out_muxes [$inst getName]] != $chain} {
        lappend chain_faults "chain $chain ends at the scan-out multiplexer of chain [dict get $out_muxes [$inst getName]]"
      }
      if {$pending_lockup >= 0} { lappend chain_faults "chain $chain ends on a lockup latch" }
      if {[string match $synchronizer_first_stage $last]} { lappend chain_faults "chain $chain ends on the first stage $last" }
      set ended 1
      break
    }
    if {$pin == "D"} {
      set launching [shift_group [[$inst findITerm GATE_N] getNet]]
      if {$pending_lockup >= 0} { lappend chain_faults "chain $chain has two lockup latches in a row at [$inst getName]" }
      if {$launching != $group} {
        lappend chain_faults "lockup [$inst getName] of chain $chain holds on group $launching after group $group"
      }
      set pending_lockup $launching
      incr lockups
      set last [$inst getName]
      set net [$inst findITerm Q]
      set net [$net getNet]
      continue
    }
    set next_group [shift_group [[$inst findITerm CLK] getNet]]
    if {$next_group < 0} {
      lappend chain_faults "[$inst getName] in chain $chain has no shift clock group"
    } elseif {$next_group < $group} {
      lappend chain_faults "chain $chain goes back from group $group to group $next_group at [$inst getName]"
    } elseif {$next_group > $group && $pending_lockup < 0 && $flops > 0} {
      lappend chain_faults "chain $chain passes from group $group to group $next_group without a lockup latch at [$inst getName]"
    } elseif {$next_group == $group && $pending_lockup >= 0} {
      lappend chain_faults "chain $chain has a lockup latch inside group $group at [$inst getName]"
    }
    set group [expr {max($group, $next_group)}]
    set pending_lockup -1
    incr flops
    incr visited
    if {[dict size $stitched] && ![dict exists $stitched [string map {\\ {}} [$inst getName]]]} {
      incr added_after
      if {![info exists added_share($group,$chain)]} { set added_share($group,$chain) 0 }
      incr added_share($group,$chain)
    }
    if {![info exists group_share($group,$chain)]} { set group_share($group,$chain) 0 }
    incr group_share($group,$chain)
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} { lappend chain_faults "chain $chain stops at [$inst getName], whose output is open"; break }
  }
  if {!$ended && [llength $chain_faults] == 0} { lappend chain_faults "chain $chain does not reach its scan-out pad" }
  lappend lengths $flops
}
if {$visited != $scan_total} { lappend chain_faults "the chains hold $visited of $scan_total scan flops" }
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
if {$spread > $chain_balance} {
  lappend chain_faults [format "chains are %d to %d flops long, %.1f%% apart" $shortest $longest [expr {100 * $spread}]]
}
for {set group 0} {$group < 4} {incr group} {
  set shares {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set share [expr {[info exists group_share($group,$chain)] ? $group_share($group,$chain) : 0}]
    if {[info exists added_share($group,$chain)]} { incr share -$added_share($group,$chain) }
    lappend shares $share
  }
  if {[tcl::mathfunc::max {*}$shares] - [tcl::mathfunc::min {*}$shares] > 2} {
    lappend chain_faults "group $group is shared among the chains as $shares"
  }
}
verdict scan_chains [expr {[llength $lengths] == $scan_chains && [llength $chain_faults] == 0}] \
  [format "%d chains of %d to %d flops (%.1f%% apart), %d of %d scan flops, %d added after the stitch; %s" \
    [llength $lengths] $shortest $longest [expr {100 * $spread}] $visited $scan_total $added_after \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 7] {; }] : {groups 0 to 3 in order with a lockup latch at each change}}]]

puts "CHECK [expr {$failures ? {FAIL} : {pass}}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
