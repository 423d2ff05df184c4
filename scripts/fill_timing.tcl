set step $::env(FILL_TIMING_STEP)
set out $::env(FILL_TIMING_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "FILL_TIMING FAIL: $message"
  exit 1
}

# VIEWS
foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
               $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $kit/sg13g2_io/lef/sg13g2_io.lef \
               $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
               $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
               $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(FILL_TIMING_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$step == "extract"} {
  set parasitics $::env(FILL_TIMING_NAME)

  # FILL AS A GROUNDED NET
  # Real fill floats. Tied to ground it takes the full capacitance of every wire below and
  # beside it, so the figures bound its effect from above.
  set boxes [expr {[info exists ::env(FILL_TIMING_BOXES)] ? $::env(FILL_TIMING_BOXES) : ""}]
  if {$boxes != ""} {
    set net [odb::dbNet_create $block metal_fill]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set layers {}
    set count 0
    set file [open $boxes]
    while {[gets $file line] >= 0} {
      lassign $line layer_name left bottom right top
      if {![dict exists $layers $layer_name]} {
        set layer [$tech findLayer $layer_name]
        if {$layer == "NULL"} { fail "no layer $layer_name in the technology LEF" }
        dict set layers $layer_name $layer
      }
      odb::dbSBox_create $wire [dict get $layers $layer_name] $left $bottom $right $top FILLWIRE
      incr count
    }
    close $file
    if {$count == 0} { fail "no fill shapes in $boxes" }
    puts "FILL_TIMING $parasitics: $count fill shapes on [dict keys $layers]"
  }

  # EXTRACTION
  set start [clock seconds]
  foreach {layer_name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer_name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out/$parasitics.spef
  puts "FILL_TIMING $parasitics: extracted in [expr {[clock seconds] - $start}] s"
  exit 0
}

# LIBRARIES OF THE CORNER
set corner_files {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
        sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
if {![dict exists $corner_files $::env(FILL_TIMING_CORNER)]} { fail "unknown corner $::env(FILL_TIMING_CORNER)" }
set start [clock seconds]
foreach file [dict get $corner_files $::env(FILL_TIMING_CORNER)] {
  read_liberty $kit/$file
}

# MODE
# One mode per session. With the three modes as scenes of one session, this timer gave the
# shift mode a setup slack 1.6 ns above its own single-mode figure, and two scenes of one mode
# lost the clock reconvergence credit on a clk to clk_half hold path.
# FILL_TIMING_SDC lists the mode's constraint files, with commas between them, in sign-off's order.
foreach sdc [split $::env(FILL_TIMING_SDC) ,] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The SDCs set variables of their own at the top level, so the run's settings are taken after them
set out $::env(FILL_TIMING_OUT)
set corner $::env(FILL_TIMING_CORNER)
set mode $::env(FILL_TIMING_MODE)
set parasitics $::env(FILL_TIMING_NAME)
set tag ${mode}_${corner}_$parasitics

# PARASITICS
# Both extractions are nominal. The corners scale every capacitance as the sign-off's max
# and min RC corners do, by 1.12 and 0.88, and leave resistance as extracted.
set cap_scale [dict get {slow 1.12 fast 0.88} $corner]
set spef_in [expr {[info exists ::env(FILL_TIMING_SPEF_IN)] ? $::env(FILL_TIMING_SPEF_IN) : $out}]
set file [open $spef_in/$parasitics.spef]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale PF" text]} {
  fail "$spef_in/$parasitics.spef has no capacitance unit of 1 PF"
}
set scaled $out/$tag.spef
set file [open $scaled w]
puts -nonewline $file $text
close $file
unset text
read_spef $scaled
file delete $scaled
set scene [lindex [get_scenes *] 0]

# SLACK
set negative {}
set slack_file [open $out/slack_$tag.txt w]
foreach {check min_max} {setup max hold min} {
  set slack [sta::worst_slack_scene $scene $min_max]
  if {abs($slack) > 1.0} { fail "no timed paths for $check in $mode" }
  set line [format "%s %s %s %s %.4f" $mode $corner $check $parasitics [expr {$slack * 1e9}]]
  puts "FILL_TIMING slack $line"
  puts $slack_file $line
  if {$slack < 0} { lappend negative $check }
  report_checks -path_delay $min_max -format full_clock_expanded -fields {capacitance slew} -digits 3 \
    > $out/${check}_$tag.rpt
}
close $slack_file

# NETS OF THE WORST PATHS
# Data path, launch clock and capture clock of the worst endpoints without fill
if {$parasitics == "plain"} {
  set path_count 20
  set nets_file [open $out/path_nets_$tag.txt w]
  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count $path_count -endpoint_path_count 1 \
                -sort_by_slack]
    set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] \
                0 [expr {$path_count - 1}]]
    set nets {}
    foreach end $ends {
      set pins [[$end path] pins]
      set clock_path [$end target_clk_path]
      if {$clock_path != "NULL"} { lappend pins {*}[$clock_path pins] }
      foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {{} NULL}} { dict set nets [get_full_name $net] 1 }
      }
    }
    foreach net [dict keys $nets] { puts $nets_file "${mode}_${corner}_$check $net" }
  }
  close $nets_file
}
puts "FILL_TIMING $tag: timed in [expr {[clock seconds] - $start}] s"

if {$parasitics == "fill" && $negative != {}} {
  fail "negative [join $negative { and }] slack with fill in $mode at $corner"
}
