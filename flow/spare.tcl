source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/report_stage.tcl
source $kit_flow/setRC.tcl
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set extraction [list -ext_model_file $kit_flow/rcx_patterns.rules]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# RELEASE 1.1 FIGURES
extract_parasitics -for_timing {*}$extraction
report_stage SPARE_START

# START CELLS AND NETS
# Every start net is held while the tie nets are routed. The hold is given back before the
# database is written.
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_nets {}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  lappend start_nets $net
  if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend held $net }
}
puts "SPARE [dict size $start_cells] start cells, [llength $start_nets] start nets held"

# REGISTERS BY UNIT
# Control logic is the register bank, the SPI port, the zone scheduler and the framer, without
# the scheduler's and the framer's data words.
set control_units {u_core.u_reg_bank.* u_core.u_spi_port.* u_core.u_datapath.u_zone_scheduler.* u_core.u_framer.*}
set data_words {u_core.u_framer.read_data* u_core.u_framer.ram_write_data* u_core.u_framer.out_data*
                u_core.u_framer.word_next* u_core.u_datapath.u_zone_scheduler.read_data*
                u_core.u_datapath.u_zone_scheduler.sample_value*}
set control_registers {}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} { continue }
  set name [plain_name $inst]
  lappend registers [list $name {*}[centre $inst]]
  set control 0
  foreach pattern $control_units { if {[string match $pattern $name]} { set control 1 } }
  foreach pattern $data_words { if {[string match $pattern $name]} { set control 0 } }
  if {$control} { lappend control_registers [list $name {*}[centre $inst]] }
}
puts "SPARE [llength $registers] registers, [llength $control_registers] of them in control logic"

# CLUSTER SITES
# A control tile holding enough control registers gets a control cluster at their centroid. A
# datapath tile, four control tiles wide, gets a smaller one where it holds enough registers
# and none of its control tiles has a cluster.
set control_pitch 150.0
set control_least 8
set datapath_pitch 300.0
set datapath_least 20
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x core_y
proc tile {x y pitch} {
  return [list [expr {int(($x - $::core_x) / $pitch)}] [expr {int(($y - $::core_y) / $pitch)}]]
}
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 1]}]; set y [expr {$y + [lindex $point 2]}] }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set control_tiles {}
foreach register $control_registers {
  dict lappend control_tiles [tile [lindex $register 1] [lindex $register 2] $control_pitch] $register
}
set datapath_tiles {}
foreach register $registers {
  dict lappend datapath_tiles [tile [lindex $register 1] [lindex $register 2] $datapath_pitch] $register
}
set sites {}
proc tile_box {key pitch} {
  lassign $key column row
  return [list [expr {$::core_x + $column * $pitch}] [expr {$::core_y + $row * $pitch}] \
    [expr {$::core_x + ($column + 1) * $pitch}] [expr {$::core_y + ($row + 1) * $pitch}]]
}
# A tile with many control registers is split at their median along its wider spread and gets
# a cluster for each half.
set control_dense 60
foreach key [lsort -dictionary [dict keys $control_tiles]] {
  set members [dict get $control_tiles $key]
  if {[llength $members] < $control_least} {
    dict unset control_tiles $key
    continue
  }
  set parts [list $members]
  if {[llength $members] > $control_dense} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  foreach part $parts {
    lappend sites [list control {*}[centroid $part] [tile_box $key $control_pitch] $part]
  }
}
set ratio [expr {int($datapath_pitch / $control_pitch)}]
foreach key [lsort -dictionary [dict keys $datapath_tiles]] {
  lassign $key column row
  set covered 0
  for {set i 0} {$i < $ratio} {incr i} {
    for {set j 0} {$j < $ratio} {incr j} {
      if {[dict exists $control_tiles [list [expr {$column * $ratio + $i}] [expr {$row * $ratio + $j}]]]} { set covered 1 }
    }
  }
  if {$covered || [llength [dict get $datapath_tiles $key]] < $datapath_least} { continue }
  lappend sites [list datapath {*}[centroid [dict get $datapath_tiles $key]] [tile_box $key $datapath_pitch] \
    [dict get $datapath_tiles $key]]
}

# ANCHORED CONTROL CLUSTERS
# Where the settings name units, the control site nearest each unit's register centroid moves
# to that centroid, so that a change in the unit finds its spares close by.
foreach pattern $spare_anchor_units {
  set members [lsearch -all -inline -glob -index 0 $registers $pattern]
  if {![llength $members]} { error "spare: no register matches $pattern" }
  lassign [centroid $members] anchor_x anchor_y
  set nearest -1
  set nearest_distance inf
  for {set index 0} {$index < [llength $sites]} {incr index} {
    lassign [lindex $sites $index] kind x y
    if {$kind != "control"} { continue }
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance < $nearest_distance} { set nearest $index; set nearest_distance $distance }
  }
  if {$nearest < 0} { error "spare: no control site to move to $pattern" }
  lassign [lindex $sites $nearest] kind x y box site_members
  set half [expr {$control_pitch / 2}]
  set box [list [expr {$anchor_x - $half}] [expr {$anchor_y - $half}] [expr {$anchor_x + $half}] [expr {$anchor_y + $half}]]
  lset sites $nearest [list control $anchor_x $anchor_y $box $members]
  puts [format "SPARE anchor %s: %d registers centred at %.1f %.1f, control site %d moved %.1f um from %.1f %.1f" \
    $pattern [llength $members] $anchor_x $anchor_y $nearest $nearest_distance $x $y]
}

# KEEP-OUTS
# Macro halos, the placement blockages and the rows beside the pads take no spare cell. The
# edge margin is the width of the output register strip along the east edge. A site that
# falls into a keep-out moves to its nearest side, 15 um clear of it.
set edge_margin $output_strip
set cluster_clearance 15.0
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign $core_box x_low y_low x_high y_high
set inner_box [list [expr {$x_low + $edge_margin}] [expr {$y_low + $edge_margin}] \
  [expr {$x_high - $edge_margin}] [expr {$y_high - $edge_margin}]]
proc clear_site {x y} {
  lassign $::inner_box left bottom right top
  set c $::cluster_clearance
  for {set round 0} {$round < 4} {incr round} {
    set x [expr {min(max($x, $left + $c), $right - $c)}]
    set y [expr {min(max($y, $bottom + $c), $top - $c)}]
    foreach box $::keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 - $c || $x >= $x1 + $c || $y <= $y0 - $c || $y >= $y1 + $c} { continue }
      set moves [list [list [expr {$x0 - $c}] $y] [list [expr {$x1 + $c}] $y] [list $x [expr {$y0 - $c}]] [list $x [expr {$y1 + $c}]]]
      set best {}
      foreach move $moves {
        set step [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
        if {$best == {} || $step < [lindex $best 0]} { set best [list $step {*}$move] }
      }
      lassign $best - x y
    }
  }
  return [list $x $y]
}

# CLUSTER CONTENT
# Every input is tied low by the cluster's own tie cells, at most eight inputs to a tie net. The
# tie-high cell is itself a spare, a constant 1 for a later change, with its output open.
set control_mix {
  sg13g2_sdfrbpq_1 2 sg13g2_inv_1 5 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1
  sg13g2_nor3_1 1 sg13g2_a21oi_1 2 sg13g2_o21ai_1 1 sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_dlygate4sd3_1 1
  sg13g2_tiehi 1
}
set datapath_mix {
  sg13g2_sdfrbpq_1 1 sg13g2_inv_1 3 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_tiehi 1
}
set tie_master sg13g2_tielo
set tie_fanout 8
set spare_prefix spare_

# FREE SPACE
# Fill cells mark the free sites, and abutting fill cells make a free run. Only runs as wide as
# a spare flop count. A cluster goes to the point nearest its registers' centroid, within its
# tile, that has 1.5 times the cluster's area in such runs in the 50 um around it, so that its
# cells stay together.
set bin 10.0
set window 2
set room 1.5
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set widest 0
foreach {master count} $control_mix { set widest [expr {max($widest, [[$db findMaster $master] getWidth])}] }
set runs {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} { continue }
  set box [$inst getBBox]
  dict lappend runs [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y pieces} $runs {
  set pieces [lsort -integer -index 0 $pieces]
  lappend pieces {-1 -1}
  lassign [lindex $pieces 0] start end
  foreach piece [lrange $pieces 1 end] {
    if {[lindex $piece 0] == $end} { set end [lindex $piece 1]; continue }
    if {$end - $start >= $widest} {
      set row [expr {int(([um $y] - $core_y) / $bin)}]
      for {set x $start} {$x < $end} {set x $next} {
        set column [expr {int(([um $x] - $core_x) / $bin)}]
        set next [expr {min($end, [$core xMin] + ($column + 1) * round($bin * $dbu))}]
        if {![info exists free($column,$row)]} { set free($column,$row) 0.0 }
        set free($column,$row) [expr {$free($column,$row) + [um [expr {$next - $x}]] * $row_height}]
      }
    }
    lassign $piece start end
  }
}
proc free_around {x y} {
  set i [expr {int(($x - $::core_x) / $::bin)}]
  set j [expr {int(($y - $::core_y) / $::bin)}]
  set area 0.0
  for {set a [expr {$i - $::window}]} {$a <= $i + $::window} {incr a} {
    for {set b [expr {$j - $::window}]} {$b <= $j + $::window} {incr b} {
      if {[info exists ::free($a,$b)]} { set area [expr {$area + $::free($a,$b)}] }
    }
  }
  return $area
}
proc mix_area {mix} {
  set area 0.0
  set inputs 0
  foreach {master count} $mix {
    set object [$::db findMaster $master]
    set area [expr {$area + $count * [um [$object getWidth]] * [um [$object getHeight]]}]
    foreach mterm [$object getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT"} { incr inputs $count }
    }
  }
  set tie [$::db findMaster $::tie_master]
  set ties [expr {($inputs + $::tie_fanout - 1) / $::tie_fanout}]
  return [expr {$area + $ties * [um [$tie getWidth]] * [um [$tie getHeight]]}]
}
proc choose_site {x y box need} {
  set best [search_site $x $y $box $need]
  if {[lindex $best 0] != "roomy"} {
    lassign $box x0 y0 x1 y1
    set half [expr {($x1 - $x0) / 2}]
    set best [search_site $x $y [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]] $need]
  }
  return [lrange $best 1 2]
}
proc search_site {x y box need} {
  lassign $box x0 y0 x1 y1
  set best {}
  set roomiest {}
  for {set cx [expr {$x0 + $::bin / 2}]} {$cx < $x1} {set cx [expr {$cx + $::bin}]} {
    for {set cy [expr {$y0 + $::bin / 2}]} {$cy < $y1} {set cy [expr {$cy + $::bin}]} {
      if {[clear_site $cx $cy] != [list $cx $cy]} { continue }
      set area [free_around $cx $cy]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$area >= $need && ($best == {} || $distance < [lindex $best 0])} { set best [list $distance $cx $cy] }
      if {$roomiest == {} || $area > [lindex $roomiest 0]} { set roomiest [list $area $cx $cy] }
    }
  }
  if {$best != {}} { return [list roomy {*}[lrange $best 1 2]] }
  if {$roomiest != {}} { return [list tight {*}[lrange $roomiest 1 2]] }
  return [list tight {*}[clear_site $x $y]]
}

# SPARE CELLS
global_route -start_incremental
set spare_cells {}
set site_of {}
set clusters {}
set number 0
foreach site $sites {
  lassign $site kind register_x register_y box members
  set mix [expr {$kind == "control" ? $control_mix : $datapath_mix}]
  lassign [choose_site $register_x $register_y $box [expr {$room * [mix_area $mix]}]] x y
  set prefix [format "%s%02d_" $spare_prefix $number]
  set cells {}
  set inputs 0
  set index 0
  foreach {master count} $mix {
    set master_object [$db findMaster $master]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master_object [format "%s%02d_%s" $prefix $index [string range $master 7 end]]]
      lappend cells $inst
      incr index
      foreach mterm [$master_object getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT"} { incr inputs }
      }
    }
  }
  set ties {}
  for {set tie 0} {$tie < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr tie} {
    lappend ties [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}tie_$tie"]
  }
  foreach inst [concat $cells $ties] {
    set master [$inst getMaster]
    dict set site_of $inst [list [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]]
    $inst setLocation {*}[dict get $site_of $inst]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
  }
  lappend clusters [list $number $kind $x $y $cells $ties $inputs]
  set units {}
  foreach member $members {
    regexp {^u_core\.(u_datapath\.)?([a-z_]+)} [lindex $member 0] - - unit
    dict incr units $unit
  }
  puts [format "SPARE cluster %02d %s at %.1f %.1f, %.1f um from the centroid of %d registers (%s)" $number $kind $x $y \
    [expr {abs($x - $register_x) + abs($y - $register_y)}] [llength $members] \
    [join [lmap {unit count} $units { format "%s %d" $unit $count }] {, }]]
  incr number
}
puts "SPARE [llength $clusters] clusters, [llength $spare_cells] cells"

# LEGALIZATION
# Fill comes out once and goes back after the spare cells are placed; the decap cells stay.
# Every start cell is locked, so only spare cells move.
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "SPARE $fill_count fill cells taken out"
set start_status {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { continue }
  dict set start_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] == "PLACED"} { $inst setPlacementStatus LOCKED }
}
# The keep-outs and the edge strips are hard blockages while the spare cells are legalized.
set fences {}
foreach box [concat $keep_outs [list \
    [list $x_low $y_low $x_high [lindex $inner_box 1]] [list $x_low [lindex $inner_box 3] $x_high $y_high] \
    [list $x_low $y_low [lindex $inner_box 0] $y_high] [list [lindex $inner_box 2] $y_low $x_high $y_high]]] {
  lassign $box x0 y0 x1 y1
  lappend fences [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
detailed_placement -max_displacement {60 20}

# PIN ACCESS
# The router can reach a spare pin only where no start wire lies on it, and would otherwise move
# that wire. A spare cell with such a pin is fenced off where it stands and placed again, for a
# few rounds, with every other cell locked.
set access_bin 10.0
set access_layers {Metal1 Via1 Metal2}
set access_reach [expr {round(0.1 * $dbu)}]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [string match spare_* [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire == "NULL"} { continue }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} { set via [$shape getVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $access_layers} { continue }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set i [expr {int([um [lindex $box 0]] / $access_bin)}]} {$i <= int([um [lindex $box 2]] / $access_bin)} {incr i} {
      for {set j [expr {int([um [lindex $box 1]] / $access_bin)}]} {$j <= int([um [lindex $box 3]] / $access_bin)} {incr j} {
        lappend wires($i,$j) $box
      }
    }
  }
}
proc access_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[$iterm getIoType] == "INPUT" || [[$inst getMaster] getName] == $::tie_master} { lappend pins $iterm }
  }
  return $pins
}
proc blocked {inst} {
  foreach iterm [access_pins $inst] {
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $::access_reach}]
    set y0 [expr {[$box yMin] - $::access_reach}]
    set x1 [expr {[$box xMax] + $::access_reach}]
    set y1 [expr {[$box yMax] + $::access_reach}]
    set i [expr {int([um [$box xMin]] / $::access_bin)}]
    set j [expr {int([um [$box yMin]] / $::access_bin)}]
    foreach key [list $i,$j [expr {$i + 1}],$j $i,[expr {$j + 1}] [expr {$i - 1}],$j $i,[expr {$j - 1}]] {
      if {![info exists ::wires($key)]} { continue }
      foreach wire $::wires($key) {
        lassign $wire a b c d
        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { return 1 }
      }
    }
  }
  return 0
}
# A cell that finds no such place within the spread limit of its site goes back and stays.
set access_spread 60.0
set settled {}
for {set round 0} {$round < 12} {incr round} {
  set moving [lmap inst $spare_cells { expr {![dict exists $settled $inst] && [blocked $inst] ? $inst : [continue]} }]
  puts "SPARE access round $round: [llength $moving] spare cells with a start wire on a pin"
  if {![llength $moving]} { break }
  foreach inst $spare_cells { $inst setPlacementStatus LOCKED }
  set before {}
  foreach inst $moving {
    set box [$inst getBBox]
    lappend fences [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set before $inst [list [$inst getOrient] {*}[$inst getLocation]]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[dict get $site_of $inst]
  }
  detailed_placement -max_displacement {60 20}
  foreach inst $spare_cells { $inst setPlacementStatus PLACED }
  dict for {inst place} $before {
    lassign [dict get $site_of $inst] sx sy
    lassign [$inst getLocation] x y
    if {[um [expr {abs($x - $sx) + abs($y - $sy)}]] > $access_spread} {
      $inst setOrient [lindex $place 0]
      $inst setLocation {*}[lrange $place 1 2]
      dict set settled $inst 1
    }
  }
}
set blocked_cells [lmap inst $spare_cells { expr {[blocked $inst] ? [$inst getName] : [continue]} }]
puts "SPARE [llength $blocked_cells] spare cells keep a start wire on a pin: [join [lrange $blocked_cells 0 9] {, }]"
foreach fence $fences { odb::dbBlockage_destroy $fence }
dict for {inst status} $start_status { $inst setPlacementStatus $status }
check_placement

# Release 1.1's route stage unlocked the macros with the other start cells, so its DEF lists them
# as placed. They are locked again where they stand, as in release 1.0.
set refixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED; incr refixed }
}
puts "SPARE $refixed macros fixed again"

# PLACEMENT FIGURES
# Spread is each spare cell's distance from its cluster's site; a cell in a keep-out fails.
set spread 0.0
set misplaced {}
foreach cluster $clusters {
  lassign $cluster number kind x y cells ties
  set cluster_spread 0.0
  foreach inst [concat $cells $ties] {
    lassign [centre $inst] cx cy
    set cluster_spread [expr {max($cluster_spread, abs($cx - $x) + abs($cy - $y))}]
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    lassign $inner_box left bottom right top
    if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} { lappend misplaced "[$inst getName] beside the pads" }
    foreach keep_out $keep_outs {
      lassign $keep_out k0 l0 k1 l1
      if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} { lappend misplaced "[$inst getName] in the keep-out at $keep_out" }
    }
  }
  puts [format "SPARE cluster %02d cells within %.1f um of its site" $number $cluster_spread]
  set spread [expr {max($spread, $cluster_spread)}]
}
puts [format "SPARE legalized, farthest cell %.1f um from its cluster site" $spread]
if {[llength $misplaced]} { error "SPARE [llength $misplaced] cells misplaced: [join [lrange $misplaced 0 9] {, }]" }

# TIE NETS
# Inputs are shared out among the cluster's tie cells in order of position, so each tie net
# stays local.
proc by_position {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by ? 1 : 0)))}]
}
set tie_nets 0
set largest 0
foreach cluster $clusters {
  lassign $cluster number kind x y cells ties inputs
  set pins {}
  foreach inst [lsort -command by_position $cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] == "INPUT"} { lappend pins $iterm }
    }
  }
  set share [expr {([llength $pins] + [llength $ties] - 1) / [llength $ties]}]
  set tie 0
  foreach inst [lsort -command by_position $ties] {
    set net [odb::dbNet_create $block [string map {_tie_ _low_} [$inst getName]]]
    [$inst findITerm L_LO] connect $net
    set loads [lrange $pins [expr {$tie * $share}] [expr {($tie + 1) * $share - 1}]]
    foreach iterm $loads { $iterm connect $net }
    set largest [expr {max($largest, [llength $loads])}]
    $net setDoNotTouch 1
    incr tie_nets
    incr tie
  }
  foreach inst [concat $cells $ties] { $inst setDoNotTouch 1 }
}
if {$largest > $tie_fanout} { error "SPARE a tie net has $largest loads, above $tie_fanout" }
puts "SPARE $tie_nets tie nets, at most $largest inputs each"

# FILL AND ROUTES
filler_placement $fill_masters
global_connect
check_placement
global_route -end_incremental

# HELD WIRES
# The router rips up neighbours to clear its first pass, whatever their dont_touch or wire type,
# but leaves special nets alone and routes around their wires. Every start net is special while
# the tie nets are routed, except those with a wire on or just above a pin of a spare cell that
# found no free place: those pins could not be reached otherwise.
set pin_boxes {}
set reach [expr {round(1.0 * $dbu)}]
foreach name $blocked_cells {
  foreach iterm [access_pins [$block findInst $name]] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
proc on_pin {x0 y0 x1 y1} {
  foreach box $::pin_boxes {
    lassign $box a b c d
    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} { return 1 }
  }
  return 0
}
set specialized {}
set released {}
foreach net $start_nets {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  set blocking 0
  if {$wire != "NULL" && [llength $pin_boxes]} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[on_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { set blocking 1; break }
    }
  }
  if {$blocking} { lappend released $net; continue }
  $net setSpecial
  lappend specialized $net
}
puts "SPARE [llength $specialized] start nets held as special, [llength $released] on the pins of those spare cells left to the router"
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} { return {} }
  set list {}
  $::shapes begin $wire
  while {[$::shapes next $::shape]} { lappend list [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]] }
  return $list
}
set released_wires [lmap net $released { wire_shapes $net }]
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt
puts "SPARE router violations [detailed_route_num_drvs]"
foreach net $specialized { $net clearSpecial }
set rerouted [lmap net $released before $released_wires { expr {[wire_shapes $net] != $before ? [$net getName] : [continue]} }]
set rerouted_clocks [lmap name $rerouted { expr {[[$block findNet $name] getSigType] == "CLOCK" || [string match clk* $name] ? $name : [continue]} }]
puts "SPARE start nets rerouted [llength $rerouted], clock nets among them [llength $rerouted_clocks]: [join $rerouted {, }]"
puts "SPARE antenna violations [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]"

# The spare and tie cells are fixed, so that no later placement or fill moves them.
foreach inst $spare_cells { $inst setPlacementStatus LOCKED }
foreach net $held { $net setDoNotTouch 0 }
write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
write_verilog -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip_pg.v

# CELLS ADDED, MOVED, REMOVED AND RESIZED
set added {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_masters $master] >= 0} { continue }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict incr added $master
    continue
  }
  if {[dict get $start_cells $name] != $master} { incr resized }
  if {[dict get $start_places $name] != [$inst getLocation]} { incr moved }
}
set removed 0
dict for {name master} $start_cells {
  if {[lsearch -exact $fill_masters $master] < 0 && [$block findInst $name] == "NULL"} { incr removed }
}
set total 0
set area 0.0
foreach master [lsort [dict keys $added]] {
  set count [dict get $added $master]
  set object [$db findMaster $master]
  set area [expr {$area + $count * [um [$object getWidth]] * [um [$object getHeight]]}]
  incr total $count
  puts [format "SPARE added %-18s %4d" $master $count]
}
puts [format "SPARE cells added %d (%.0f um2), start cells moved %d, removed %d, resized %d" $total $area $moved $removed $resized]

# REACH
# Distance from each register to the centroid of the nearest cluster's cells, by unit, and from
# each control register to the nearest control cluster
set cluster_file [open $::env(FLOW_OUT)/spare_clusters.txt w]
puts $cluster_file "# cluster kind x_um y_um cells ties tie_inputs"
set centres {}
foreach cluster $clusters {
  lassign $cluster number kind x y cells ties inputs
  lassign [centroid [lmap inst $cells { list [$inst getName] {*}[centre $inst] }]] cx cy
  lappend centres [list $kind $cx $cy]
  puts $cluster_file [format "%02d %s %.1f %.1f %d %d %d" $number $kind $cx $cy [llength $cells] [llength $ties] $inputs]
}
close $cluster_file
proc nearest {x y kinds} {
  set best {}
  foreach centre $::centres {
    lassign $centre kind cx cy
    if {$kind ni $kinds} { continue }
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best == {} || $distance < $best} { set best $distance }
  }
  return $best
}
set farthest {}
foreach register $registers {
  lassign $register name rx ry
  if {![regexp {^u_core\.(u_datapath\.)?(u_[a-z_]+)} $name - - unit]} { continue }
  set distance [nearest $rx $ry {control datapath}]
  if {![dict exists $farthest $unit] || $distance > [lindex [dict get $farthest $unit] 0]} {
    dict set farthest $unit [list $distance $name]
  }
}
dict for {unit entry} $farthest {
  puts [format "SPARE reach %-22s %4.0f um from %s to its nearest cluster" $unit {*}$entry]
}
set far_control {0.0 {}}
foreach register $control_registers {
  lassign $register name rx ry
  set distance [nearest $rx $ry control]
  if {$distance > [lindex $far_control 0]} { set far_control [list $distance $name] }
}
puts [format "SPARE farthest control register %s, %.0f um from its nearest control cluster" \
  [lindex $far_control 1] [lindex $far_control 0]]

# ACCESS FOR A SPARE FLOP
# For each cluster, the nearest clock leaf net of each shift group, reset net and scan enable
# net that drives fewer loads than the library's fanout limit. A change still traces a reset
# net to its domain before it takes it.
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { return [centre [$iterm getInst]] }
  }
  return {}
}
proc input_count {net} {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm getIoType] == "INPUT" ? 1 : [continue]} }]]
}
set candidates {}
dict for {group pins} [clock_pins_by_group] {
  foreach pin $pins {
    lassign [split [get_full_name $pin] /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set candidates "group$group" [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL" || [string match spare_* [$inst getName]]} { continue }
  dict set candidates reset [[[$inst findITerm RESET_B] getNet] getName] [[$inst findITerm RESET_B] getNet]
  dict set candidates scan_enable [[[$inst findITerm SCE] getNet] getName] [[$inst findITerm SCE] getNet]
}
set columns {group0 group1 group2 group3 reset scan_enable}
set places {}
foreach column $columns {
  dict for {name net} [dict get $candidates $column] {
    if {[input_count $net] >= $tie_fanout} { continue }
    set place [net_place $net]
    if {$place != {}} { dict lappend places $column [list $name {*}$place] }
  }
}
set access_file [open $::env(FLOW_OUT)/spare_access.txt w]
puts $access_file "# cluster, then for each of [join $columns {, }]: nearest net with room and its distance in um; the nearest leaf's group"
set worst {}
foreach centre $centres number [lmap cluster $clusters { lindex $cluster 0 }] {
  lassign $centre kind cx cy
  set line [format %02d $number]
  foreach column $columns {
    set best {}
    foreach entry [dict get $places $column] {
      lassign $entry name x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best == {} || $distance < [lindex $best 1]} { set best [list $name $distance] }
    }
    append line [format " %s %.0f" {*}$best]
    if {![dict exists $worst $column] || [lindex $best 1] > [dict get $worst $column]} { dict set worst $column [lindex $best 1] }
  }
  set any [lindex [lsort -real -index 1 [lmap group {0 1 2 3} { list $group [lindex $line [expr {2 * $group + 2}]] }]] 0]
  append line [format " nearest_group %d %.0f" {*}$any]
  if {![dict exists $worst nearest_leaf] || [lindex $any 1] > [dict get $worst nearest_leaf]} { dict set worst nearest_leaf [lindex $any 1] }
  puts $access_file $line
}
close $access_file
puts "SPARE access for spare flops, worst distance from a cluster to a net with room:\
  [join [lmap {column distance} $worst { format {%s %.0f um} $column $distance }] {, }]"

# REPORTS
extract_parasitics -for_timing {*}$extraction
report_stage SPARE_FINAL
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt
