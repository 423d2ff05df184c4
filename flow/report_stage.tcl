# Figures of a stage, one line each, under the stage's name

# The timer's own figures are in seconds
proc scene_slack {scene min_max} {
  set value [sta::worst_slack_scene [get_scenes $scene] $min_max]
  return [expr {abs($value) > 1.0 ? 0.0 : $value * 1e9}]
}
proc scene_tns {scene min_max} {
  return [expr {[sta::total_negative_slack_scene_cmd [get_scenes $scene] $min_max] * 1e9}]
}

# Register clock pins of the core clock by shift group, found by tracing each pin's clock back
# through buffers, inverters and test-mode muxes to its group mux.
proc clock_pins_by_group {} {
  set block [ord::get_db_block]
  set mux_group {}
  for {set group 0} {$group < 4} {incr group} {
    foreach cell [get_cells -hierarchical [lindex $::shift_group_muxes $group]] {
      dict set mux_group [get_full_name $cell] $group
    }
  }
  set group_of_net {}
  set pins {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock == "NULL"} { set clock [$inst findITerm GATE_N] }
    if {$clock == "NULL" || [$clock getNet] == "NULL" || [[$inst getMaster] getType] != "CORE"} { continue }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { continue }
    set net [$clock getNet]
    set start [$net getName]
    if {![dict exists $group_of_net $start]} {
      set group -1
      for {set step 0} {$step < 64 && $net != "NULL"} {incr step} {
        set driver {}
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] == "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver == {}} { break }
        if {[dict exists $mux_group [$driver getName]]} { set group [dict get $mux_group [$driver getName]]; break }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
          set net [[$driver findITerm A1] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
          set net [[$driver findITerm A] getNet]
        } elseif {[$driver findITerm GCLK] != "NULL"} {
          set net [[$driver findITerm CLK] getNet]
        } else {
          break
        }
      }
      dict set group_of_net $start $group
    }
    set group [dict get $group_of_net $start]
    if {$group >= 0} { dict lappend pins $group [get_pins "[$inst getName]/[[$clock getMTerm] getName]"] }
  }
  return $pins
}

# Early and late rising arrival of the core clock at a pin in a scene; in shift the groups'
# clocks are generated from it at the group muxes.
proc pin_arrival {scene pin} {
  set report [with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }]
  foreach line [split $text \n] {
    if {[regexp {\((clk|clk_group[0-3]) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line - clock early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Earliest and latest arrival at the given pins in a scene
proc arrival_window {scene pins} {
  set earliest inf
  set latest -inf
  foreach pin $pins {
    set arrival [pin_arrival $scene $pin]
    if {$arrival != {}} {
      lassign $arrival early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
  }
  return [list $earliest $latest]
}

proc report_stage {stage} {
  foreach scene $::scenes {
    puts [format "%s %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %8.3f ns" $stage $scene \
      [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
  }

  # Functional insertion from the pad, and the spread of the late arrivals over the four groups
  # (skew), also with the early derate on the earliest (skew with OCV)
  set by_group [clock_pins_by_group]
  set all_pins [concat {*}[dict values $by_group]]
  foreach scene {func_slow func_fast} {
    set earliest inf
    set first_late inf
    set latest -inf
    set timed 0
    foreach pin $all_pins {
      set arrival [pin_arrival $scene $pin]
      if {$arrival == {}} { continue }
      lassign $arrival early late
      set earliest [expr {min($earliest, $early)}]
      set first_late [expr {min($first_late, $late)}]
      set latest [expr {max($latest, $late)}]
      incr timed
    }
    puts [format "%s %-10s clock insertion %.3f ns, skew %.3f ns, %.3f ns with OCV, over %d register pins" \
      $stage $scene $latest [expr {$latest - $first_late}] [expr {$latest - $earliest}] $timed]
  }

  # Shift windows of the groups and the gaps between them. Group g and the next part at tap g
  # of the delay line, so the derate on the way up to there is common to both (CRPR).
  foreach scene {shift_slow shift_fast} {
    set windows {}
    set gaps {}
    set credited {}
    set previous_latest {}
    for {set group 0} {$group < 4} {incr group} {
      lassign [arrival_window $scene [dict get $by_group $group]] earliest latest
      lappend windows [format "%d: %.2f-%.2f" $group $earliest $latest]
      if {$previous_latest != {}} {
        lappend gaps [format %.2f [expr {$earliest - $previous_latest}]]
        lappend credited [format %.2f [expr {$earliest - $previous_latest + $credit}]]
      }
      set tap [get_pins "[get_full_name [get_cells -hierarchical [lindex $::shift_group_muxes $group]]]/A1"]
      lassign [arrival_window $scene [list $tap]] tap_early tap_late
      set credit [expr {$tap_late - $tap_early}]
      set previous_latest $latest
    }
    puts "$stage $scene shift windows [join $windows {, }] ns; gaps $gaps ns, $credited ns with CRPR"
  }

  # Cell area and hold buffers
  set block [ord::get_db_block]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE"} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "%s cell area %.0f um2, hold buffers %d of %.0f um2 (%.2f%%)" \
    $stage $cell_area $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
  return [expr {$hold_area / $cell_area}]
}
