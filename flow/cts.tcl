source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/report_stage.tcl
source $kit_flow/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { return $iterm }
  }
  return NULL
}
proc loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm getIoType] == "INPUT" ? $iterm : [continue]} }]
}
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc find_one {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] != 1} { error "clock tree: [llength $cells] cells match $pattern" }
  return [$::block findInst [get_full_name [lindex $cells 0]]]
}

# CLOCK STRUCTURE
set group_muxes [lmap pattern $shift_group_muxes { find_one $pattern }]
set group_nets [lmap mux $group_muxes { [$mux findITerm X] getNet }]
set root_net [[[lindex $group_muxes 0] findITerm A0] getNet]
set delay_cells {}
set net $root_net
while {1} {
  set next {}
  foreach iterm [loads $net] {
    if {[string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} { set next [$iterm getInst] }
  }
  if {$next == {}} { break }
  lappend delay_cells $next
  set net [[$next findITerm X] getNet]
}
set clock_pad [[net_driver $root_net] getInst]
puts "CTS root [$root_net getName] from [$clock_pad getName], [llength $delay_cells] delay cells"

# DISTRIBUTION POINT
# The centre of the registers and gates that the four group muxes clock
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach net $group_nets {
  foreach iterm [loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set center_x [expr {$sum_x / $sinks}]
set center_y [expr {$sum_y / $sinks}]
puts [format "CTS distribution point %.0f %.0f um, centre of %d sinks" [um $center_x] [um $center_y] $sinks]

# Delay line in rows of one step each, the muxes beside the taps. Legalization moves the
# cells that were there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column 0
set row 0
set step_cells [expr {[llength $delay_cells] / 3}]
foreach cell $delay_cells {
  set width [[$cell getMaster] getWidth]
  $cell setLocation [expr {round($center_x + $column * $width)}] [expr {round($center_y + ($row + 1) * $row_height)}]
  $cell setPlacementStatus PLACED
  if {[incr column] == $step_cells} { set column 0; incr row }
}
set column 0
foreach mux $group_muxes {
  $mux setLocation [expr {round($center_x + $column * [[$mux getMaster] getWidth])}] [expr {round($center_y)}]
  $mux setPlacementStatus PLACED
  incr column
}

# TRUNK
# Buffers from the pad to the distribution point, down first and then across, so that the
# trunk keeps west of the schedule and coefficient SRAMs.
set pad_pin [[$clock_pad findITerm p2c] getBBox]
set start_x [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2}]
set core [$block getCoreArea]
set start_y [expr {min(([$pad_pin yMin] + [$pad_pin yMax]) / 2, [$core yMax] - $row_height)}]
set start_x [expr {max($start_x, [$core xMin] + [dbu 2.0])}]
set drop [expr {abs($start_y - $center_y)}]
set length [expr {$drop + abs($center_x - $start_x)}]
set trunk_count [expr {int(ceil([um $length] / $trunk_buffer_spacing)) + 1}]
set trunk_master [$db findMaster $trunk_buffer]

set trunk_loads [loads $root_net]
set trunk_net $root_net
set trunk_nets [list $root_net]
for {set index 0} {$index < $trunk_count} {incr index} {
  set along [expr {$length * $index / ($trunk_count - 1)}]
  if {$along <= $drop} {
    set x $start_x
    set y [expr {$start_y - $along}]
  } else {
    set x [expr {$start_x + ($along - $drop)}]
    set y $center_y
  }
  set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_$index"]
  $buffer setLocation [expr {round($x)}] [expr {round($y - $row_height)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk_net
  set trunk_net [odb::dbNet_create $block "clk_trunk_${index}_net"]
  $trunk_net setSigType CLOCK
  [$buffer findITerm X] connect $trunk_net
  lappend trunk_nets $trunk_net
}
foreach iterm $trunk_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
global_connect
detailed_placement
puts [format "CTS trunk of %d %s over %.0f um" $trunk_count $trunk_buffer [um $length]]

# Wide, widely spaced wires on the upper layers for the trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [get_nets [lmap net $trunk_nets { $net getName }]]

# GROUP AND DOMAIN TREES
# The trees behind the test-mode muxes of the input, SPI, divided and forwarded clocks are
# built first, so that the group trees above them see their delay. The trunk is not listed,
# so it stays as built.
set tree_nets {}
foreach pattern [concat {*}[dict values $domain_muxes]] {
  lappend tree_nets [[[[find_one $pattern] findITerm X] getNet] getName]
}
foreach net $group_nets { lappend tree_nets [$net getName] }

# Registers behind the clock gates of the power patch get a tree of their own below each gate
# first, so that the group trees balance the gates with the delay behind them.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "CTS [llength $gated_nets] gated clock nets"
set tree_options [list -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew]
if {[llength $tree_buffers]} { lappend tree_options -buf_list $tree_buffers }
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
}
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options
report_cts -out_file $::env(FLOW_OUT)/cts.rpt


# FUNCTIONAL: FALLING-EDGE CAPTURE CLOCK
# The inversion ahead of the falling-edge capture mux is a sink of the input clock's tree, so
# the falling-edge registers came about 0.9 ns after the rising-edge ones, and hold repair
# spent over 3 ns of delay cells on each input bit. Its input moves to the root of that tree,
# which levels the two halves of each DDR pair.
set fall_mux [find_one *u_in_clk_fall_mux.u_cell]
set inverter [[net_driver [[$fall_mux findITerm A0] getNet]] getInst]
if {![string match sg13g2_inv* [[$inverter getMaster] getName]]} {
  error "cts: [$inverter getName] ahead of the falling-edge capture mux is no inverter"
}
set input_root [[[find_one *u_in_clk_mux.u_cell] findITerm X] getNet]
set inverter_input [$inverter findITerm A]
$inverter_input disconnect
$inverter_input connect $input_root
puts "CTS [$inverter getName] takes the input clock at its root [$input_root getName]"

# FUNCTIONAL: FORWARDED CLOCK REGISTER
# The out_clk register turns on the falling core edge, which leaves the clk pad about 0.7 ns
# after the rising one at slow. Behind a leaf of group 3 it came 3.54 ns after the pad, over
# the insertion limit and 1.2 ns from the rising-edge registers. Its inversion takes the trunk
# where it enters group 3's mux instead: in func that mux passes the trunk, and in test mode
# the inverted input is not selected.
set forward_mux [find_one *u_out_clk_fall_mux.u_cell]
set forward_inverter [[net_driver [[$forward_mux findITerm A0] getNet]] getInst]
if {![string match sg13g2_inv* [[$forward_inverter getMaster] getName]]} {
  error "cts: [$forward_inverter getName] ahead of the forwarded clock mux is no inverter"
}
set group3_trunk [[[find_one *u_group_mux3.u_cell] findITerm A0] getNet]
set forward_input [$forward_inverter findITerm A]
$forward_input disconnect
$forward_input connect $group3_trunk
puts "CTS [$forward_inverter getName] takes the trunk at [$group3_trunk getName]"

set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -placement
set by_group [clock_pins_by_group]

proc mean_arrival {scene pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $scene $pin]
    if {$arrival != {}} {
      set sum [expr {$sum + [lindex $arrival 1]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Register clock pins below a net, through buffers and inverters of the tree
proc tree_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        lappend nets [[$inst findITerm [expr {[$inst findITerm X] != "NULL" ? "X" : "Y"}]] getNet]
      } elseif {[string match sg13g2_slgcp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend pins [pin_of $iterm]
      }
    }
  }
  return $pins
}

# SHIFT: DOMAIN MUXES
# In shift the input, SPI and divided clock domains take their group's clock on A1 of their
# own mux. The tree builder hangs that pin on a leaf, so these domains come late by their mux
# and their own tree and widen the group's window. A1 is moved up the group's tree to the net
# whose arrival leaves the domain's registers level with the group's own. Behind another
# test-mode mux (the falling-edge capture clock) that may be the group's tree itself, which
# is the same clock in test mode.
proc hang_earlier {mux group} {
  set pin [$mux findITerm A1]
  set domain_pins [tree_sinks [[$mux findITerm X] getNet]]
  set group_pins {}
  foreach candidate [dict get $::by_group $group] {
    if {[lsearch -exact $domain_pins $candidate] < 0} { lappend group_pins $candidate }
  }
  set branch [expr {[mean_arrival shift_slow $domain_pins] - [mean_arrival shift_slow [list [pin_of $pin]]]}]
  set wanted [expr {[mean_arrival shift_slow $group_pins] - $branch}]

  # Tree nets from the pin's net upwards, of the pin's own polarity
  set best [$pin getNet]
  set best_error inf
  set net [$pin getNet]
  set inverted 0
  for {set level 0} {$level < 32} {incr level} {
    set driver [net_driver $net]
    if {$driver == "NULL"} { break }
    if {!$inverted} {
      set arrival [mean_arrival shift_slow [list [pin_of $driver]]]
      if {abs($arrival - $wanted) < $best_error} { set best $net; set best_error [expr {abs($arrival - $wanted)}] }
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_mux2* $master] && $inst ni $::group_muxes} {
      # Another test-mode mux: in test mode its output is its A1.
      set net [[$inst findITerm A1] getNet]
    } else {
      break
    }
  }
  if {$best != [$pin getNet]} {
    $pin disconnect
    $pin connect $best
  }
  estimate_parasitics -placement
  puts [format "CTS %s hangs on %s, %.2f ns from the level wanted at slow" [$mux getName] [$best getName] $best_error]
}
dict for {group patterns} $domain_muxes {
  foreach pattern $patterns {
    hang_earlier [find_one $pattern] $group
  }
}

# SHIFT: STAGGER MARGIN
# Each step of the delay line is about 2.6 ns at the fast corner, and the trees widen each
# window. Where two windows come closer than the gap and its margin, a buffer is added at the
# tap that starts the later group, which moves that group and all after it.
set stagger_master [$db findMaster $stagger_buffer]
for {set group 1} {$group < 4} {incr group} {
  for {set added 0} {$added < 8} {incr added} {
    lassign [arrival_window shift_fast [dict get $by_group [expr {$group - 1}]]] - previous_latest
    lassign [arrival_window shift_fast [dict get $by_group $group]] earliest -
    set gap [expr {$earliest - $previous_latest}]
    if {$gap >= $stagger_gap + $stagger_margin} { break }
    set tap [[[lindex $group_muxes $group] findITerm A1] getNet]
    set driver [net_driver $tap]
    set name "clk_stagger_${group}_$added"
    set buffer [odb::dbInst_create $block $stagger_master $name]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $driver disconnect
    $driver connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap
    global_connect
    estimate_parasitics -placement
  }
  puts [format "CTS shift gap before group %d: %.2f ns at fast after %d buffers" $group $gap $added]
}

# FUNC: GROUP BALANCE
# In func the group muxes pass the trunk on A0. The groups' trees differ in depth, so the
# earliest group gets a buffer ahead of A0 until the groups lie within about one buffer of
# each other. A1, and with it the shift stagger, is not touched.
set balance_master [$db findMaster $balance_buffer]
for {set round 0} {$round < 16} {incr round} {
  set means {}
  for {set group 0} {$group < 4} {incr group} {
    lappend means [mean_arrival func_slow [dict get $by_group $group]]
  }
  set earliest [tcl::mathfunc::min {*}$means]
  set spread [expr {[tcl::mathfunc::max {*}$means] - $earliest}]
  puts [format "CTS balance round %d: group mean arrivals %s ns, %.3f ns apart" $round [lmap mean $means { format %.3f $mean }] $spread]
  if {$spread <= 0.75 * $balance_step} { break }
  set lagging [lsearch -exact $means $earliest]
  set mux [lindex $group_muxes $lagging]
  set input [$mux findITerm A0]
  set name "clk_balance_${lagging}_$round"
  set buffer [odb::dbInst_create $block $balance_master $name]
  lassign [$mux getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  set feed [$input getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  $input disconnect
  $input connect $net
  [$buffer findITerm X] connect $net
  global_connect
  estimate_parasitics -placement
}

# FUNC: FORWARDED CLOCK REGISTER BALANCE
# The out_clk register's branch from the trunk is shorter than the group trees, so it came out
# the earliest register at slow by about 0.25 ns. Buffers between its inverter and its mux
# bring its falling-edge insertion within one buffer of the other registers' mean.
proc late_arrival {scene pin edge} {
  set report [with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }]
  foreach line [split $text \n] {
    set pattern [format {\(clk %s\) ([rf]) (\S+):(\S+) ([rf]) (\S+):(\S+)} [expr {$edge == "^" ? "\\^" : "v"}]]
    if {[regexp $pattern $line - - rise_early rise_late - fall_early fall_late]} {
      return [expr {$rise_late != "---" ? $rise_late : $fall_late}]
    }
  }
  error "cts: no arrival of the clk [expr {$edge == "v" ? "falling" : "rising"}] edge at [get_full_name $pin]"
}
set forward_clock_pins [tree_sinks [[$forward_mux findITerm X] getNet]]
if {[llength $forward_clock_pins] != 1} {
  error "cts: the forwarded clock mux reaches [llength $forward_clock_pins] registers"
}
set forward_clock_pin [lindex $forward_clock_pins 0]
set all_group_pins [concat {*}[dict values $by_group]]
set all_group_pins [lsearch -all -inline -not -exact $all_group_pins $forward_clock_pin]
set half_period [expr {[late_arrival func_slow [get_ports clk] v] - [late_arrival func_slow [get_ports clk] ^]}]
for {set round 0} {$round < 8} {incr round} {
  set register_mean [mean_arrival func_slow $all_group_pins]
  set forward_insertion [expr {[late_arrival func_slow $forward_clock_pin v] - $half_period}]
  puts [format "CTS forwarded clock register round %d: %.3f ns against a mean of %.3f ns" $round $forward_insertion $register_mean]
  if {$forward_insertion >= $register_mean - 0.75 * $balance_step} { break }
  set input [$forward_mux findITerm A0]
  set name "clk_forward_balance_$round"
  set buffer [odb::dbInst_create $block $balance_master $name]
  lassign [$forward_mux getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  set feed [$input getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  $input disconnect
  $input connect $net
  [$buffer findITerm X] connect $net
  global_connect
  estimate_parasitics -placement
}
# CLOCKS LEFT WITHOUT A TREE
# The tree builder leaves the clock pins of a few sinks on the root of a tree. Behind the input
# FIFO's gates the input clock's root came to 11 loads with the inversions and muxes moved onto it
# above, over the fanout limit, so where a tree net's loads pass the limit its clock pins are
# moved under buffers of their own, from west to east. Where the clock pins alone don't bring the
# root within the limit, the tree's own buffers move with them, one level lower; the inversions
# and muxes hung on the root above stay where they were put.
set split_master [expr {[llength $tree_buffers] ? [lindex $tree_buffers end] : $trunk_buffer}]
foreach name [concat $tree_nets $gated_nets] {
  set net [$block findNet $name]
  set all [loads $net]
  if {[llength $all] <= $tree_cluster_size} { continue }
  set sinks {}
  set branches {}
  foreach iterm $all {
    set item [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    if {[[$iterm getMTerm] getName] == "CLK"} {
      lappend sinks $item
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend branches $item
    }
  }
  set others [expr {[llength $all] - [llength $sinks]}]
  set parts [expr {max(1, ([llength $sinks] + $tree_cluster_size - 1) / $tree_cluster_size)}]
  set moved_branches 0
  if {$others + $parts > $tree_cluster_size} {
    set sinks [concat $sinks $branches]
    set moved_branches [llength $branches]
    set others [expr {$others - $moved_branches}]
    set parts [expr {max(1, ([llength $sinks] + $tree_cluster_size - 1) / $tree_cluster_size)}]
  }
  if {$others + $parts > $tree_cluster_size} { error "cts: $name keeps $others loads besides its clock pins and tree buffers" }
  set sinks [lsort -integer -index 1 $sinks]
  set size [expr {([llength $sinks] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set label clk_split_${part}_[string map {/ _ . _ [ _ ] _} $name]
    insert_buffer -buffer_cell $split_master -load_pins [lmap item $group { pin_of [lindex $item 0] }] \
      -buffer_name $label -net_name ${label}_net
  }
  puts "CTS $name: [expr {[llength $sinks] - $moved_branches}] clock pins and $moved_branches tree buffers moved under $parts $split_master, $others other loads kept"
}
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints were read again above.
estimate_parasitics -placement
report_stage CTS_TREE
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage CTS
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
