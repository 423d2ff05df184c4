set damaged [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# LONG CLOCK ENTRY
# Twelve delay cells between the clk pad and everything it drives
set pad [$damaged findInst u_pad_clk]
set root [[$pad findITerm p2c] getNet]
set loads [lmap iterm [$root getITerms] { expr {[$iterm getIoType] == "INPUT" ? $iterm : [continue]} }]
lassign [$pad getLocation] x y
set net $root
for {set index 0} {$index < 12} {incr index} {
  set cell [odb::dbInst_create $damaged $delay_master damaged_entry_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $damaged damaged_entry_${index}_net]
  [$cell findITerm X] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

# FLOP OFF THE GROUP TREES
# Clocked from the pad side of the group muxes
set flop [$damaged findInst {u_core.u_datapath.u_output_stage.event_start$_DFF_PN0_}]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $net

# LATE GROUP 1 IN FUNC
# Four delay cells ahead of the functional input of group 1's mux
set input [[$damaged findInst [get_full_name [get_cells -hierarchical [lindex $shift_group_muxes 1]]]] findITerm A0]
set net [$input getNet]
lassign [[$input getInst] getLocation] x y
$input disconnect
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $damaged $delay_master damaged_balance_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $damaged damaged_balance_${index}_net]
  [$cell findITerm X] connect $net
}
$input connect $net

# GROUP 2 ON GROUP 1'S TAP
set muxes [lmap pattern [lrange $shift_group_muxes 1 2] { $damaged findInst [get_full_name [get_cells -hierarchical $pattern]] }]
set tap [[[lindex $muxes 0] findITerm A1] getNet]
set moved [[lindex $muxes 1] findITerm A1]
$moved disconnect
$moved connect $tap

# CELLS NAMED AS HOLD BUFFERS
# Renamed until they make a tenth of the cell area
set total 0.0
set cells {}
foreach inst [$damaged getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} { continue }
  set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst
}
set renamed 0.0
foreach inst $cells {
  if {$renamed > 0.1 * $total} { break }
  if {[string match hold* [$inst getName]]} { continue }
  set master [$inst getMaster]
  $inst rename "hold_damaged_[$inst getId]"
  set renamed [expr {$renamed + double([$master getWidth]) * [$master getHeight]}]
}

# EAST CORE GROUND PAD REMOVED
odb::dbInst_destroy [$damaged findInst u_pad_vss_east]
