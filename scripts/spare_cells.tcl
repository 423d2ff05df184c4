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

# A spare is offered only while no wire of another net lies on its pins, on Metal1, Via1 or
# Metal2 within 0.1 um: the router would have to move that wire to reach the pin.
proc spare_pin_covered {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  if {![info exists ::spare_wire_bins]} {
    array set ::spare_wire_bins {}
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [string match spare_* [$net getName]]} { continue }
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
        if {$layer ni {Metal1 Via1 Metal2}} { continue }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
        for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
          for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
            lappend ::spare_wire_bins($i,$j) $box
          }
        }
      }
    }
  }
  set reach [expr {round(0.1 * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] != "INPUT"} { continue }
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![info exists ::spare_wire_bins($i,$j)]} { continue }
        foreach wire $::spare_wire_bins($i,$j) {
          lassign $wire a b c d net
          if {$net != [$iterm getNet] && $a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { return 1 }
        }
      }
    }
  }
  return 0
}
