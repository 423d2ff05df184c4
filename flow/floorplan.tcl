source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/pin_order.tcl

read_verilog $::env(FLOW_NETLIST)
link_design kleve_chip

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# AREA OF THE NETLIST
# Scan twins are counted now, since the core is sized before the swap.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      if {[dict exists $scan_twin [$master getName]]} {
        lassign [master_size [dict get $scan_twin [$master getName]]] twin_width twin_height
        set scan_growth [expr {$scan_growth + $twin_width * $twin_height - $area}]
      }
    }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
  }
}
set placed_area [expr {($cell_area + $scan_growth) * $growth_after_scan + $macro_area}]

# CORE SIDE FROM UTILIZATION
set core_side [expr {sqrt($placed_area / $core_utilization)}]

# RING SIDE FROM THE MOST CROWDED EDGE
# Every pad keeps the smallest I/O filler beside it, so no supply pad abuts another pad.
lassign [master_size sg13g2_IOPadIn] pad_width pad_height
lassign [master_size $bondpad_master] bondpad_size
lassign [master_size [lindex $io_filler_masters end]] filler_width
set io_offset [expr {$sealring_offset + $bondpad_size}]
set most_pads 0
foreach edge {north east south west} {
  set most_pads [expr {max($most_pads, [llength $pad_order($edge)])}]
}
set ring_side [expr {2 * ($io_offset + $pad_height) + $most_pads * ($pad_width + $filler_width)}]

# DIE
# Between the pad ring and the core sit the two supply rings and the pad straps.
set ring_depth [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing + $ring_pad_gap}]
set core_margin [expr {$io_offset + $pad_height + $ring_depth}]
set die_from_core [expr {$core_side + 2 * $core_margin}]
set die_side [expr {ceil(max($ring_side, $die_from_core))}]

# The die was fixed at RTL freeze; a netlist that needs more stops here.
if {$die_side > $frozen_die_side} {
  error "floorplan: the netlist needs a die of $die_side um, over the $frozen_die_side um fixed at RTL freeze"
}
set die_side $frozen_die_side

# Core box on whole rows and sites, centred
lassign [master_size sg13g2_inv_1] - row_height
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $core_site]] != "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_room [expr {$die_side - 2 * $core_margin}]
set core_width [expr {floor($core_room / $site_width) * $site_width}]
set core_height [expr {floor($core_room / $row_height) * $row_height}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]

puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2, macros %.0f um2, placed estimate %.0f um2" \
  $cell_area $scan_growth $macro_area $placed_area]
puts [format "FLOORPLAN core side %.1f um, ring side %.1f um (%d pads), die from core %.1f um, die side %.0f um" \
  $core_side $ring_side $most_pads $die_from_core $die_side]
puts [format "FLOORPLAN core box %.2f x %.2f um at %.2f %.2f, die_area_um2 %.0f, utilization at this core %.1f%%" \
  $core_width $core_height $core_x $core_y [expr {$die_side * $die_side}] \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cells' pin grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# Pads are spread evenly along each edge between the corner cells, by their lower left corner.
set edge_start [expr {$io_offset + $pad_height}]
set edge_length [expr {$die_side - 2 * $edge_start}]
foreach {edge row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set pads $pad_order($edge)
  set pitch [expr {$edge_length / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set location [expr {$edge_start + $index * $pitch + ($pitch - $pad_width) / 2}]
    place_pad -row $row -location [expr {floor($location)}] $pad
    incr index
  }
}
place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_masters
}
connect_by_abutment

# Bond pads outside each pad cell, centred on it
place_bondpad -bond $bondpad_master {*}[concat $pad_order(north) $pad_order(east) $pad_order(south) $pad_order(west)] \
  -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]]
remove_io_rows
global_connect

# PORT PINS
# The bond pads put every port on TopMetal2. Signal ports move to Metal5, the top signal
# layer, on the same bond pad metal; supply ports stay on TopMetal2.
set port_layer [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    set shapes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $moved $port_layer {*}$shape
    }
    $moved setPlacementStatus FIRM
  }
}


write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
