source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# Hold on the routed database after the ECO, by threshold-voltage swaps in
# place. The ECO stage repairs hold on the parasitics of the first route and
# then routes the whole block again, so a hop that it left a few picoseconds
# long can come out short on the new wires (run r4: one scan hop 0.28 ps short
# at FF). Here the data-path cells of every hold path under the target go one
# flavour higher (LVT to RVT, SLVT to LVT), which slows them without moving a
# cell or a pin, so no net is routed again. Clock-tree cells keep their
# flavour. A swap stays only where the cell keeps its setup margin at SS.

set spef [file rootname $::env(STAGE_INPUT)].spef
foreach scene $backend_corners {
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set hold_target 2e-12
set setup_margin 10e-12
set max_rounds 10

# Setup at SS first. The clock stage speeds the late clock branches, which
# takes capture time off the paths that end below them (run r8: setup 9.7 ps
# before it, -0.4 ps after). The data-path cells of every setup path under
# the target go one flavour lower (RVT to LVT, LVT to SLVT), in place, one
# cell a path in each round, the one with the most hold slack. A swap stays
# only where the cell keeps the hold target at SS and FF.
set setup_target 3e-12

proc faster_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]
      || [regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
  if {$twin ne "NULL" && [footprint $twin] ne [footprint $master]} {
    return NULL
  }
  return $twin
}

report_stage 9_eco_hold_start
set setup_before [timing_figures]
puts "setup_swap: before: [format_figures $setup_before]"
set setup_swaps {}
set tried [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  # setup paths under the target and their candidate cells, by name, since a
  # change of case analysis below invalidates the paths
  set_case_analysis 0 [get_ports scan_en]
  set ends [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui $setup_target] \
    -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set paths {}
  foreach path_end $ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} continue
      set name [get_full_name $inst]
      if {[dict exists $tried $name]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {[$db_inst isDoNotTouch] || [drives_clock $inst]} continue
      if {[faster_twin [$db_inst getMaster]] eq "NULL"} continue
      dict set cells $name $inst
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] \
      [sta::time_ui_sta [get_property $path_end slack]] $cells]
  }

  # on each path the cell with the most hold slack, with scan_en free
  unset_case_analysis [get_ports scan_en]
  set batch [dict create]
  foreach path $paths {
    lassign $path endpoint slack cells
    set best {}
    set best_hold $hold_target
    dict for {name inst} $cells {
      if {[dict exists $batch $name]} continue
      set value [cell_slack $inst min]
      if {$value > $best_hold} {
        set best $name
        set best_inst $inst
        set best_hold $value
      }
    }
    if {$best ne ""} {
      dict set batch $best [list $best_inst $endpoint $slack]
    }
  }
  if {![dict size $batch]} {
    set_case_analysis 0 [get_ports scan_en]
    break
  }

  dict for {name entry} $batch {
    set db_inst [sta::sta_to_db_inst [lindex $entry 0]]
    set old [$db_inst getMaster]
    $db_inst swapMaster [faster_twin $old]
    dict set batch $name [concat $entry [list $old]]
    dict set tried $name 1
  }
  # a cell that loses the hold target goes back
  set back 0
  dict for {name entry} $batch {
    lassign $entry inst endpoint slack old
    set db_inst [sta::sta_to_db_inst $inst]
    if {[cell_slack $inst min] < $hold_target} {
      $db_inst swapMaster $old
      incr back
    } else {
      lappend setup_swaps [list $name [$old getName] [[$db_inst getMaster] getName] $endpoint $slack]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [format "setup_swap: round %d: %d paths under %.1f ps, %d swapped, %d back for hold" \
    $round [llength $paths] [expr {1e12 * $setup_target}] [dict size $batch] $back]
}
set_case_analysis 0 [get_ports scan_en]
puts "setup_swap: after: [format_figures [timing_figures]]"
puts "setup_swap: [llength $setup_swaps] cells swapped in place"

set figures_before [timing_figures]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "hold_swap: before: [format_figures $figures_before]"

set swaps {}
set tried [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  # hold paths under the target, one per endpoint, with scan_en free
  unset_case_analysis [get_ports scan_en]
  set ends [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui $hold_target] \
    -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set paths {}
  foreach path_end $ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq "" || [dict exists $tried [get_full_name $inst]]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {[$db_inst isDoNotTouch] || [drives_clock $inst]} continue
      if {[slower_twin [$db_inst getMaster]] eq "NULL"} continue
      lappend cells $inst
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] \
      [sta::time_ui_sta [get_property $path_end slack]] [lsort -unique $cells]]
  }

  # on each path the cell with the most setup slack, with scan_en at 0
  set_case_analysis 0 [get_ports scan_en]
  set batch [dict create]
  set stuck 0
  foreach path $paths {
    lassign $path endpoint slack cells
    set best {}
    set best_slack $setup_margin
    foreach inst $cells {
      set name [get_full_name $inst]
      if {[dict exists $batch $name]} {
        set best {}
        break
      }
      set value [cell_slack $inst max]
      if {$value > $best_slack} {
        set best $inst
        set best_slack $value
      }
    }
    if {$best eq ""} {
      if {![llength $cells]} {
        incr stuck
        puts [format "hold_swap: %s at %.2f ps has no cell left to swap" $endpoint [expr {1e12 * $slack}]]
      }
      continue
    }
    dict set batch [get_full_name $best] [list $best $endpoint $slack]
  }
  if {![dict size $batch]} break

  dict for {name entry} $batch {
    set db_inst [sta::sta_to_db_inst [lindex $entry 0]]
    set old [$db_inst getMaster]
    $db_inst swapMaster [slower_twin $old]
    dict set batch $name [concat $entry [list $old]]
    dict set tried $name 1
  }
  # a cell that loses its setup margin goes back
  set back 0
  dict for {name entry} $batch {
    lassign $entry inst endpoint slack old
    if {[cell_slack $inst max] < $setup_margin} {
      [sta::sta_to_db_inst $inst] swapMaster $old
      incr back
    } else {
      lappend swaps [list $name [$old getName] [[[sta::sta_to_db_inst $inst] getMaster] getName] $endpoint $slack]
    }
  }
  puts [format "hold_swap: round %d: %d paths under %.1f ps, %d swapped, %d back for setup" \
    $round [llength $paths] [expr {1e12 * $hold_target}] [dict size $batch] $back]
}
set_case_analysis 0 [get_ports scan_en]

set figures_after [timing_figures]
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "hold_swap: after: [format_figures $figures_after]"
puts "hold_swap: [llength $swaps] cells swapped in place, no cell moved and no net routed again"

set channel [open $reports/9_eco_hold.rpt w]
puts $channel "before setup swaps: [format_figures $setup_before]"
puts $channel "before hold swaps: [format_figures $figures_before]"
puts $channel "after:  [format_figures $figures_after]"
puts $channel "setup swaps: cell, from, to, setup endpoint, its slack before (ps)"
foreach swap $setup_swaps {
  lassign $swap name from to endpoint slack
  puts $channel [format "%s %s %s %s %.2f" $name $from $to $endpoint [expr {1e12 * $slack}]]
}
puts $channel "hold swaps: cell, from, to, hold endpoint, its slack before (ps)"
foreach swap $swaps {
  lassign $swap name from to endpoint slack
  puts $channel [format "%s %s %s %s %.2f" $name $from $to $endpoint [expr {1e12 * $slack}]]
}
close $channel

# the swaps stop short of any new miss, and hold ends met
set failures {}
dict for {scene pair} $figures_after {
  if {[lindex $pair 0] < 0.0} {
    lappend failures [format "setup at %s still %.2f ps" $scene [expr {1e12 * [lindex $pair 0]}]]
  }
  set before [lindex [dict get $figures_before $scene] 0]
  if {[lindex $pair 0] < min($before, 0.0) - 1e-13} {
    lappend failures "setup at $scene worse than before"
  }
  if {[lindex $pair 1] < 0.0} {
    lappend failures [format "hold at %s still %.2f ps" $scene [expr {1e12 * [lindex $pair 1]}]]
  }
}
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  lappend failures "new slew or capacitance violations"
}
if {[llength $failures]} {
  puts "hold_swap: [join $failures {, }]"
}
report_stage 9_eco_hold
