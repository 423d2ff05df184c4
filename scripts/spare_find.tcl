source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# TARGET
# A point in microns, or the centroid of the registers that match a name
set near $::env(SPARE_NEAR)
if {[llength $near] == 2 && [string is double [lindex $near 0]] && [string is double [lindex $near 1]]} {
  lassign $near x y
  set what [format "point %.1f %.1f" $x $y]
} else {
  # Registers go by their RTL names, without the cell type after the dollar sign; brackets are
  # taken literally.
  set pattern [string map {[ \\[ ] \\]} $near]
  set points {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} register
    if {[string match $pattern $name] || [string match $pattern $register]} { lappend points [centre $inst] }
  }
  if {![llength $points]} { error "SPARE no instance matches $near" }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set what [format "%d instances matching %s, centroid %.1f %.1f" [llength $points] $near $x $y]
}

# FREE SPARES
set found {}
set used 0
set covered 0
foreach inst [$block getInsts] {
  if {![string match spare_*_$::env(SPARE_TYPE)* [$inst getName]]} { continue }
  if {![held_spare $inst]} { incr used; continue }
  if {[spare_pin_covered $inst]} { incr covered; continue }
  lassign [centre $inst] cx cy
  lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] [$inst getName] $cx $cy]
}
puts "SPARE $what: [llength $found] free spares of type $::env(SPARE_TYPE), $used in use, $covered with a wire on a pin"
foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$::env(SPARE_COUNT) - 1}]] {
  lassign $entry distance name cx cy
  puts [format "SPARE %-28s at %7.1f %7.1f, %6.1f um away" $name $cx $cy $distance]
}
