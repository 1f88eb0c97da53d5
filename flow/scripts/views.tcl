source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set reports $views/reports
file mkdir $reports

# one corner a session
# With both corners loaded, the fast model takes the slow clock-to-output.
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  if {$corner eq "ff"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# parasitics
# A model session extracts and writes its corner's SPEF, a mode session reads
# the slow one. Every session times on the SPEF as read back, as sign-off does.
# VIEW_ESTIMATE=1 takes placement estimates instead, to try this script on a
# placed database; nothing written that way is a hand-off view.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set spef $views/${design}_$corner.spef
if {[info exists ::env(VIEW_ESTIMATE)] && $::env(VIEW_ESTIMATE) eq "1"} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  if {$mode eq "model"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
      error "views: no parasitics were extracted"
    }
  }
  read_spef $spef
  set parasitics extracted
}

set ::clock_tree_built 1
if {$mode eq "model"} {

  # timing model
  # write_timing_model counts each input's driving cell into every arc from
  # the clock ports, which makes hold at the top look better than it is, so
  # the model reads the functional constraints without set_driving_cell.
  set source [open $::env(VIEW_SDC)]
  set sdc $reports/model_$corner.sdc
  set target [open $sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_sdc $sdc
  set liberty $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set channel [open $liberty w]
  puts $channel "/* $design at [string toupper $corner], functional mode, written by flow/scripts/views.tcl (make views) */"
  puts -nonewline $channel $text
  close $channel

  # abstract
  # The kit's technology LEF has no OVERLAP layer, so the abstract keeps a
  # rectangular outline, and each layer's cover obstruction spans the notch.
  # The obstructions are cut back to the L, which leaves the notch free for
  # the estimator's wiring at the top.
  if {$corner eq "ss"} {
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set notch {}
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
        lappend notch [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]
      }
    }
    if {[llength $notch] != 2} {
      error "views: the die outline has no single inner corner ($notch)"
    }
    lassign $notch notch_x notch_y
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set lines {}
    set in_obs 0
    set cut 0
    foreach line [split $text \n] {
      if {[string trim $line] eq "OBS"} {
        set in_obs 1
      } elseif {$in_obs && [string trim $line] eq "END"} {
        set in_obs 0
      }
      if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$y0 < $notch_y} {
          lappend lines "${indent}RECT  $x0 $y0 $x1 [expr {min($y1, $notch_y)}] ;"
        }
        if {$y1 > $notch_y && $x0 < $notch_x} {
          lappend lines "${indent}RECT  $x0 [expr {max($y0, $notch_y)}] [expr {min($x1, $notch_x)}] $y1 ;"
        }
        incr cut
        continue
      }
      lappend lines $line
    }
    if {$cut == 0} {
      error "views: the abstract has no obstruction to cut back"
    }
    set channel [open $lef w]
    puts $channel "# $design abstract, L outline with the notch at ($notch_x $notch_y), written by flow/scripts/views.tcl (make views)"
    puts -nonewline $channel [join $lines \n]
    close $channel
  }
  set label "$corner functional, no input drivers"

} else {

  # constraints of the mode, as resolved on this layout
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  set label "$corner $mode"
}

# timing of the session
set wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_cmd min]}]
set line [format "views %s, %s: setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f ns" \
  $label $parasitics $wns $tns $hold $hold_tns]
puts $line
set report $reports/timing_${mode}_$corner.rpt
set channel [open $report w]
puts $channel $line
close $channel
report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
