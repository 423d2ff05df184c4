# The first MAC array flop, by name, that its chain neighbours reach directly is taken out of its
# chain: the next flop's scan input takes the previous flop's output, and its own scan input is
# tied low like a spare's.
set damaged [ord::get_db_block]
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SCD"} { return $iterm }
  }
  return {}
}
set chosen {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$damaged getInsts]] {
  if {![string match u_core.u_datapath.u_mac_array.* [$inst getName]] || [$inst findITerm SCE] == "NULL"} { continue }
  set input [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$input == "NULL" || $output == "NULL"} { continue }
  set driver [lmap iterm [$input getITerms] { expr {[$iterm getIoType] == "OUTPUT" ? $iterm : [continue]} }]
  if {[llength $driver] != 1 || [[$driver getMTerm] getName] != "Q"} { continue }
  set next [scan_load $output]
  if {$next == {}} { continue }
  set chosen $inst
  break
}
if {$chosen == {}} { error "damage: no MAC array flop with direct chain neighbours" }
puts "DAMAGE [$chosen getName] taken out of its chain"
$next disconnect
$next connect $input
set tie [odb::dbInst_create $damaged [[ord::get_db] findMaster sg13g2_tielo] damaged_tie]
$tie setLocation {*}[$chosen getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $damaged damaged_low]
[$tie findITerm L_LO] connect $low
[$chosen findITerm SCD] disconnect
[$chosen findITerm SCD] connect $low
