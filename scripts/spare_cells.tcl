# A held spare is a cell named with the spare prefix whose every input is tied low by a tie
# cell of its own cluster and whose output drives nothing. A spare that a later change has
# wired in is no longer held, and counts as a functional cell.
proc held_spare {inst} {
  if {![regexp {^(spare_[0-9]+_)} [$inst getName] - cluster]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
    set net [$iterm getNet]
    if {[$iterm getIoType] == "OUTPUT"} {
      if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { return 0 }
      continue
    }
    if {$net == "NULL"} { return 0 }
    set drivers [lmap other [$net getITerms] { expr {[$other getIoType] == "OUTPUT" ? [$other getInst] : [continue]} }]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} { return 0 }
    set driver [lindex $drivers 0]
    if {[[$driver getMaster] getName] != "sg13g2_tielo" || ![string match $cluster* [$driver getName]]} { return 0 }
  }
  return 1
}
