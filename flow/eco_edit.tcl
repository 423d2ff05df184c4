source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/report_stage.tcl
source $kit_flow/setRC.tcl
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction [list -ext_model_file $kit_flow/rcx_patterns.rules]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RELEASE 1.0 FIGURES
extract_parasitics -for_timing {*}$extraction
report_stage ECO_START

# REGISTERS BY NAME
# Register names are the RTL's in both netlists; instance names carry the register's cell
# type after a dollar sign, and the database escapes the brackets.
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [plain_name $inst] - register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "ECO: no register $name in the start database" }
  return [dict get $::registers $name]
}
proc q_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net == "NULL"} { error "ECO: register $name drives nothing" }
  return $net
}
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm getIoType] == "INPUT"} { incr count } }
  return $count
}
proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm getIoType] == "OUTPUT"} { return [$iterm getInst] } }
  return {}
}

# NEW REGISTERS
# REJECT_ZONE: entry number in bits 7:0, cause in bits 9:8. Their names must be those of the
# reference netlist, or equivalence cannot pair them.
set reference [read [open $::env(ECO_REFERENCE)]]
set new_registers {}
for {set bit 0} {$bit < 8} {incr bit} { lappend new_registers "u_core.u_reg_bank.reject_entry\[$bit\]" }
for {set bit 0} {$bit < 2} {incr bit} { lappend new_registers "u_core.u_reg_bank.reject_cause\[$bit\]" }
foreach name $new_registers {
  set at [string first "\\$name\$" $reference]
  if {$at < 0} { error "ECO: register $name is not in the reference netlist" }
  set line_start [expr {[string last "\n" $reference $at] + 1}]
  set line [string range $reference $line_start [expr {[string first "\n" $reference $at] - 1}]]
  lassign $line master instance
  regexp {(\$_[A-Z0-9_]+)$} $instance - suffix
  dict set flop_suffix $name $suffix
  dict set flop_master $name [dict get $scan_twin $master]
}
puts "ECO new registers [join $new_registers {, }] as [lsort -unique [dict values $flop_master]]"

# The router follows every change from here to the end of the script.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# SOURCES
set pulse [q_net u_core.u_datapath.u_zone_scheduler.zone_reject_pulse]
set event [q_net u_core.u_datapath.u_zone_scheduler.event_pulse]
set stepped [q_net u_core.u_datapath.u_zone_scheduler.group_stepped]
set datapath_reset [q_net u_core.u_reg_bank.control\[1\]]
set write [q_net u_core.u_reg_bank.op_write]
for {set bit 0} {$bit < 8} {incr bit} {
  set index($bit) [q_net u_core.u_datapath.u_zone_scheduler.fetch_index\[$bit\]]
  set address($bit) [q_net u_core.u_reg_bank.op_address\[$bit\]]
}
for {set bit 0} {$bit < 3} {incr bit} { set code($bit) [q_net u_core.u_datapath.u_zone_scheduler.candidate_code\[$bit\]] }
for {set bit 0} {$bit < 2} {incr bit} {
  set state($bit) [q_net u_core.u_reg_bank.access_state\[$bit\]]
  set region($bit) [q_net u_core.u_reg_bank.op_region\[$bit\]]
}
for {set bit 0} {$bit < 10} {incr bit} { lappend read_flops [register u_core.u_reg_bank.response_data\[$bit\]] }

# The new logic sits by the read data registers. A source more than far_source um away whose
# own paths have less than tight_source ns of setup slack feeds it through a buffer beside its
# driver, so those paths keep their wire.
set far_source 150.0
set tight_source 2.5
set x 0
set y 0
foreach flop $read_flops { lassign [location $flop] fx fy; incr x $fx; incr y $fy }
set cluster [list [expr {$x / 10}] [expr {$y / 10}]]
set new_cells {}
set new_nets {}
set touched {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}
proc cell {name master pins {output {}}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst == "NULL"} { error "ECO: cannot make $name of $master" }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} { error "ECO: $master has no pin $pin" }
    $iterm connect $net
    if {[lsearch -exact $::new_nets $net] < 0} { dict set ::touched [$net getName] $net }
  }
  lappend ::new_cells $inst
  if {$output == {}} { return $inst }
  set net [new_net ${name}_out]
  [$inst findITerm $output] connect $net
  return $net
}
set source_buffers {}
proc near {net name} {
  set source [driver $net]
  set slack [get_property [get_pins [$source getName]/Q] slack_max]
  if {[distance [location $source] $::cluster] <= $::far_source || $slack >= $::tight_source} { return $net }
  puts [format "ECO %s is %.0f um away with %.3f ns of setup slack: buffered" [plain_name $source] \
    [distance [location $source] $::cluster] $slack]
  set buffered [cell eco_source_$name sg13g2_buf_2 [list A $net] X]
  dict set ::source_buffers [lindex $::new_cells end] $source
  return $buffered
}
set pulse [near $pulse zone_reject_pulse]
set event [near $event event_pulse]
set stepped [near $stepped group_stepped]
set datapath_reset [near $datapath_reset datapath_reset]
for {set bit 0} {$bit < 8} {incr bit} { set index($bit) [near $index($bit) fetch_index_$bit] }
for {set bit 0} {$bit < 3} {incr bit} { set code($bit) [near $code($bit) candidate_code_$bit] }

# FLOPS
foreach name $new_registers {
  set flop [odb::dbInst_create $block [$db findMaster [dict get $flop_master $name]] \
    [string map {\[ \\\[ \] \\\]} $name][dict get $flop_suffix $name]]
  lappend new_cells $flop
  lappend new_flops $flop
  set net [new_net [string map {\[ \\\[ \] \\\]} $name]]
  [$flop findITerm Q] connect $net
  set q($name) $net
}

# CAUSE
set bad_code_n [cell eco_bad_code_n sg13g2_o21ai_1 [list A1 $code(1) A2 $code(0) B1 $code(2)] Y]
set event_n [cell eco_event_n sg13g2_inv_1 [list A $event] Y]
set quiet [cell eco_no_step sg13g2_nor2b_1 [list A $stepped B_N $event_n] Y]
set cause_next(0) [cell eco_cause_next0 sg13g2_nand2_1 [list A $quiet B $bad_code_n] Y]
set bad_on_read [cell eco_bad_on_read sg13g2_nor2_1 [list A $stepped B $bad_code_n] Y]
set cause_next(1) [cell eco_cause_next1 sg13g2_nor2b_1 [list A $bad_on_read B_N $event_n] Y]

# REGISTER ACCESS DECODE
# access_state is 01 while a request executes; region 0 holds the registers.
set state_n [cell eco_state_n sg13g2_inv_1 [list A $state(0)] Y]
set register_access [cell eco_register_access sg13g2_nor4_1 [list A $state(1) B $region(1) C $region(0) D $state_n] Y]
set high_zero [cell eco_address_high_zero sg13g2_nor4_1 [list A $address(7) B $address(6) C $address(5) D $address(4)] Y]
set low_0b_n [cell eco_address_0b_n sg13g2_nand3_1 [list A $address(3) B $address(1) C $address(0)] Y]
set low_0b [cell eco_address_0b sg13g2_nor2_1 [list A $low_0b_n B $address(2)] Y]
set low_00 [cell eco_address_00 sg13g2_nor4_1 [list A $address(3) B $address(2) C $address(1) D $address(0)] Y]
set access_0b [cell eco_access_0b sg13g2_and3_1 [list A $register_access B $high_zero C $low_0b] X]
set read_0b(0) [cell eco_read_0b_a sg13g2_nor2b_1 [list A $write B_N $access_0b] Y]
set read_0b(1) [cell eco_read_0b_b sg13g2_nor2b_1 [list A $write B_N $access_0b] Y]
set write_0b [cell eco_write_0b sg13g2_and2_1 [list A $access_0b B $write] X]
set access_00 [cell eco_access_00 sg13g2_and3_1 [list A $register_access B $high_zero C $low_00] X]
set read_id [cell eco_read_id sg13g2_nor2b_1 [list A $write B_N $access_00] Y]

# LOAD AND HOLD
# A rejection loads the register unless the datapath reset holds it; a write to 0x0B clears it
# only in a cycle without a rejection.
set load [cell eco_load sg13g2_nor2b_1 [list A $datapath_reset B_N $pulse] Y]
set load_entry [cell eco_load_entry sg13g2_and2_1 [list A $load B $event_n] X]
set hold(0) [cell eco_hold_a sg13g2_nor3_1 [list A $pulse B $datapath_reset C $write_0b] Y]
set hold(1) [cell eco_hold_b sg13g2_nor3_1 [list A $pulse B $datapath_reset C $write_0b] Y]

# NEXT STATE
set bit 0
foreach name $new_registers {
  if {$bit < 8} {
    set value [cell eco_entry_value$bit sg13g2_and2_1 [list A $load_entry B $index($bit)] X]
  } else {
    set value [cell eco_cause_value[expr {$bit - 8}] sg13g2_and2_1 [list A $load B $cause_next([expr {$bit - 8}])] X]
  }
  set flop [lindex $new_flops $bit]
  set next [cell eco_next$bit sg13g2_a21o_1 [list A1 $hold([expr {$bit / 5}]) A2 $q($name) B1 $value] X]
  [$flop findITerm D] connect $next
  incr bit
}

# READ DATA
# Each response_data bit takes the register in a read of 0x0B, where the old logic gives 0;
# bits 0 and 1 of the ID change from 01 to 10.
set bit 0
foreach name $new_registers {
  set flop [lindex $read_flops $bit]
  set d [$flop findITerm D]
  set old [$d getNet]
  dict set touched [$old getName] $old
  $d disconnect
  if {$bit == 0} {
    set old [cell eco_id_bit0 sg13g2_nor2b_1 [list A $read_id B_N $old] Y]
  } elseif {$bit == 1} {
    set old [cell eco_id_bit1 sg13g2_or2_1 [list A $old B $read_id] X]
  }
  set value [cell eco_read_data$bit sg13g2_a21o_1 [list A1 $read_0b([expr {$bit / 5}]) A2 $q($name) B1 $old] X]
  $d connect $value
  incr bit
}

# FANOUT
foreach net [concat [dict values $touched] $new_nets] {
  if {[loads $net] > $tree_cluster_size} { error "ECO: [$net getName] drives [loads $net] loads" }
}
puts "ECO [llength $new_cells] cells made, [llength $new_flops] of them flops"

# START PLACES
# Each new cell starts at the mean of what it connects to, and the mean is taken again until
# cells joined only to new cells have followed. Source buffers stay by their drivers.
foreach inst $new_cells { set place($inst) $cluster }
foreach {buffer source} $source_buffers { set place($buffer) [location $source] }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $source_buffers $inst]} { continue }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell == $inst} { continue }
        if {[info exists place($cell)]} { set point $place($cell) } else { set point [location $cell] }
        incr x [lindex $point 0]
        incr y [lindex $point 1]
        incr count
      }
    }
    if {$count > 0} { set place($inst) [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}

# LEGALIZATION
# Fill cells come out once and go back after every repair; the decap cells among them stay.
# Every start cell is locked, so only the new cells move; each then gets its own status back.
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "ECO $fill_count fill cells taken out"
set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} { continue }
  dict set start_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] == "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $new_cells {
  set master [$inst getMaster]
  lassign $place($inst) x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {150 50}
dict for {inst status} $start_status { $inst setPlacementStatus $status }
check_placement
set moved 0.0
foreach inst $new_cells {
  set moved [expr {max($moved, [distance $place($inst) [location $inst]])}]
}
puts [format "ECO legalized %d cells, farthest %.1f um from its start" [llength $new_cells] $moved]

proc trace_source {net} {
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set source [driver $net]
    if {$source == {}} { return [list [$net getName] $inverted] }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set net [[$source findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$source getName] $inverted]
    }
  }
  error "ECO: no source found from [$net getName]"
}

# CLOCK
# Each new flop hangs on the nearest leaf net of shift group 0 that clocks fewer flops than
# the tree's cluster size. Group 0's flops are those of the chain list.
set chain_lines [split [string trim [read [open $::env(ECO_CHAINS)]]] \n]
set group_zero {}
foreach line $chain_lines {
  if {[llength $line] == 5 && [lindex $line 3] == "flop" && [lindex $line 2] == 0} {
    lappend group_zero [lindex $line 4]
  }
}
set leaves {}
set want [trace_source [[[register u_core.u_reg_bank.status\[0\]] findITerm CLK] getNet]]
foreach register_name $group_zero {
  regexp {^(.*)\$} $register_name - register_name
  set net [[[register $register_name] findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]] && [trace_source $net] == $want} { dict set leaves [$net getName] $net }
}
puts "ECO clock leaf nets of group 0 from [lindex $want 0]: [dict size $leaves]" 
proc nearest_net {inst nets} {
  set best {}
  set best_distance inf
  foreach net $nets {
    if {[loads $net] >= $::tree_cluster_size} { continue }
    foreach iterm [$net getITerms] {
      set d [distance [location $inst] [location [$iterm getInst]]]
      if {$d < $best_distance} { set best $net; set best_distance $d }
    }
  }
  if {$best == {}} { error "ECO: no net with room near [$inst getName]" }
  return $best
}
foreach flop $new_flops {
  set net [nearest_net $flop [dict values $leaves]]
  [$flop findITerm CLK] connect $net
  dict set touched [$net getName] $net
  puts "ECO [plain_name $flop] clocked by [$net getName], now [loads $net] flops"
}

# RESET AND SCAN ENABLE
# Only nets that already feed the register bank's flops, and that trace through buffers and
# inverters to the same source with the same polarity as its first status flop's.
set model_flop [register u_core.u_reg_bank.status\[0\]]
foreach pin {RESET_B SCE} {
  set want [trace_source [[$model_flop findITerm $pin] getNet]]
  set candidates {}
  dict for {register_name inst} $registers {
    if {![string match u_core.u_reg_bank.* $register_name]} { continue }
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} { continue }
    set net [$iterm getNet]
    if {[dict exists $candidates [$net getName]]} { continue }
    if {[trace_source $net] == $want} { dict set candidates [$net getName] $net }
  }
  foreach flop $new_flops {
    set net [nearest_net $flop [dict values $candidates]]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  puts "ECO $pin nets from [lindex $want 0], [expr {[lindex $want 1] ? {inverted} : {true}}], [dict size $candidates] to choose from"
}

# SCAN CHAIN
# The new flops go in at the group 0 link nearest to them: cut at the scan input of the link's
# second flop, never out of a synchronizer's first stage. The chains stay balanced.
set chains {}
foreach line $chain_lines {
  if {[llength $line] == 5 && [string is integer [lindex $line 0]]} { dict lappend chains [lindex $line 0] $line }
}
set flop_counts {}
dict for {chain entries} $chains {
  dict set flop_counts $chain [llength [lsearch -all -index 3 $entries flop]]
}
set x 0
set y 0
foreach flop $new_flops { lassign [location $flop] fx fy; incr x $fx; incr y $fy }
set centre [list [expr {$x / 10}] [expr {$y / 10}]]
set best {}
set best_distance inf
dict for {chain entries} $chains {
  set counts [dict values [dict replace $flop_counts $chain [expr {[dict get $flop_counts $chain] + 10}]]]
  set longest [tcl::mathfunc::max {*}$counts]
  if {($longest - [tcl::mathfunc::min {*}$counts]) > $chain_balance * $longest} { continue }
  for {set link 1} {$link < [llength $entries]} {incr link} {
    lassign [lindex $entries [expr {$link - 1}]] - - group_a kind_a name_a
    lassign [lindex $entries $link] - - group_b kind_b name_b
    if {$group_a != 0 || $group_b != 0 || $kind_a != "flop" || $kind_b != "flop"} { continue }
    regexp {^(.*)\$} $name_a - register_a
    regexp {^(.*)\$} $name_b - register_b
    if {[string match $synchronizer_first_stage $register_a]} { continue }
    set d [expr {[distance $centre [location [register $register_a]]] + [distance $centre [location [register $register_b]]]}]
    if {$d < $best_distance} { set best [list $chain $link $register_a $register_b]; set best_distance $d }
  }
}
if {$best == {}} { error "ECO: no group 0 link to cut" }
lassign $best chain cut register_a register_b
set order {}
set left $new_flops
set point [location [register $register_a]]
while {[llength $left] > 0} {
  set next [lindex $left 0]
  foreach flop $left { if {[distance $point [location $flop]] < [distance $point [location $next]]} { set next $flop } }
  lappend order $next
  set point [location $next]
  set left [lsearch -all -inline -not -exact $left $next]
}
set scan_in [[register $register_b] findITerm SCD]
set net [$scan_in getNet]
dict set touched [$net getName] $net
$scan_in disconnect
foreach flop $order {
  [$flop findITerm SCD] connect $net
  set net [[$flop findITerm Q] getNet]
}
$scan_in connect $net
set entries [dict get $chains $chain]
set inserted {}
foreach flop $order { lappend inserted [list $chain 0 0 flop [plain_name $flop]] }
set entries [concat [lrange $entries 0 [expr {$cut - 1}]] $inserted [lrange $entries $cut end]]
set position 0
set renumbered {}
foreach entry $entries { lappend renumbered [lreplace $entry 1 1 $position]; incr position }
dict set chains $chain $renumbered
set chains_file [open $::env(FLOW_OUT)/chains.txt w]
foreach line $chain_lines {
  if {[llength $line] == 5 && [string is integer [lindex $line 0]]} {
    if {[lindex $line 1] == 0} { foreach entry [dict get $chains [lindex $line 0]] { puts $chains_file [join $entry " "] } }
    continue
  }
  puts $chains_file $line
}
close $chains_file
puts [format "ECO chain %d takes the new flops between %s and %s, %.0f um from them; now %d flops" \
  $chain $register_a $register_b [expr {$best_distance / 2}] [expr {[dict get $flop_counts $chain] + 10}]]

# ROUTES
# The touched nets lose their wires, and global routing gives the new and touched nets guides.
foreach net [concat [dict values $touched] $new_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
puts "ECO [llength $new_nets] new nets, [dict size $touched] start nets touched"
set touched_file [open $::env(FLOW_OUT)/touched_nets.txt w]
foreach net [concat [dict values $touched] $new_nets] { puts $touched_file [$net getName] }
close $touched_file
set cells_file [open $::env(FLOW_OUT)/new_cells.txt w]
foreach inst $new_cells { puts $cells_file [$inst getName] }
close $cells_file

estimate_parasitics -global_routing
report_stage ECO_EDIT

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
