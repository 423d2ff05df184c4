source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

# Macros by master and instance name, in the order of their names
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}
set schedule_ram [find_macros $schedule_master *u_zone_scheduler*u_schedule_ram*]
set coef_rams [find_macros $schedule_master *u_coef_fetch*u_coef_ram*]
set frame_rams [find_macros $frame_master *u_framer*u_frame_ram*]
if {[llength $schedule_ram] != 1 || [llength $coef_rams] != 2 || [llength $frame_rams] != 4} {
  error "macros: expected 1 schedule, 2 coefficient and 4 frame buffer SRAMs, found\
    [llength $schedule_ram], [llength $coef_rams] and [llength $frame_rams]"
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# Macros go on whole sites, rounded west, and whole rows, rounded up, so that the channels and
# the output strip only grow.
proc snap_x {x} { return [expr {$::core_llx + floor(($x - $::core_llx) / $::site_width + 1e-6) * $::site_width}] }
proc snap_y {y} { return [expr {$::core_lly + ceil(($y - $::core_lly) / $::row_height - 1e-6) * $::row_height}] }
proc macro_width {inst} { return [um [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [um [[$inst getMaster] getHeight]] }

# Pins lie on the bottom edge in R0; MX turns them to the top.
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  return [um [[$inst getBBox] yMax]]
}

# SCHEDULE SRAM
# Flush with the north core edge, pins facing south, centred under the SPI pads.
set spi_sum 0.0
set spi_count 0
foreach inst [$block getInsts] {
  if {[string match u_pad_spi_* [$inst getName]]} {
    set box [$inst getBBox]
    set spi_sum [expr {$spi_sum + ([um [$box xMin]] + [um [$box xMax]]) / 2}]
    incr spi_count
  }
}
set schedule_width [macro_width $schedule_ram]
set schedule_height [macro_height $schedule_ram]
set schedule_x [expr {min(max($spi_sum / $spi_count - $schedule_width / 2, $core_llx + $macro_channel),
                         $core_urx - $output_strip - $schedule_width)}]
set schedule_y [expr {$core_lly + floor(($core_ury - $schedule_height - $core_lly) / $row_height) * $row_height}]
place $schedule_ram $schedule_x $schedule_y R0

# FRAME BUFFERS
# Two facing pairs stacked from the south core edge, east of the centre, leaving the
# output strip free. Each pair has its pins in the channel between its two buffers.
set frame_width [macro_width [lindex $frame_rams 0]]
set frame_x [expr {$core_urx - $output_strip - $frame_width}]
set frame_y $core_lly
foreach {lower upper} $frame_rams {
  set lower_top [place $lower $frame_x $frame_y MX]
  set frame_top [place $upper $frame_x [expr {$lower_top + $pin_channel}] R0]
  set frame_y [expr {$frame_top + $macro_channel}]
}

# COEFFICIENT SRAMS
# A facing pair in the centre of the core, in the band between the frame buffers and the
# schedule SRAM, with the coefficient registers in its pin channel.
set coef_width [macro_width [lindex $coef_rams 0]]
set coef_height [macro_height [lindex $coef_rams 0]]
set band_bottom [expr {$frame_top + $macro_channel}]
set band_top [expr {$schedule_y - $macro_channel}]
set coef_pair_height [expr {2 * $coef_height + $pin_channel}]
if {$band_top - $band_bottom < $coef_pair_height} {
  error "macros: the band for the coefficient SRAMs is [expr {$band_top - $band_bottom}] um, under $coef_pair_height um"
}
set coef_x [expr {($core_llx + $core_urx - $coef_width) / 2}]
set coef_y [expr {($band_bottom + $band_top - $coef_pair_height) / 2}]
set coef_top [place [lindex $coef_rams 0] $coef_x $coef_y MX]
place [lindex $coef_rams 1] $coef_x [expr {$coef_top + $pin_channel}] R0

# KEEP-OUTS
# Rows are cut a halo away from every macro. Soft blockages cover the channels between the
# back edges of stacked frame buffer pairs, where the placer would crowd cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
for {set pair 1} {$pair < [llength $frame_rams] / 2} {incr pair} {
  set below [[lindex $frame_rams [expr {2 * $pair - 1}]] getBBox]
  set above [[lindex $frame_rams [expr {2 * $pair}]] getBBox]
  create_blockage -soft -region [list [um [$below xMin]] [um [$below yMax]] [um [$above xMax]] [um [$above yMin]]]
}

# The coefficient pair's channel opens west towards the NCO and the register bank, and its
# wires crowd round the west end of the pair, so cells are thinned there.
set pair_box [list [expr {$coef_x - $mouth_depth}] [expr {$coef_y - $macro_channel}] $coef_x \
  [expr {$coef_y + $coef_pair_height + $macro_channel}]]
create_blockage -region $pair_box -max_density $mouth_density

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
