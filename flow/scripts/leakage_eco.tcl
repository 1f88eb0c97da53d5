source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# The two modes do not share a session. read_sdc -mode works only before the
# scenes are defined, and at_mean_arrival then finds no clock latency and
# leaves out the reference pin, which moves every port budget by the
# insertion delay. The functional SDC is read alone, and hold is timed with
# scan_en free, which covers the shift hops as well.

# extracted parasitics of the closed database, then its constraints
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach scene $backend_corners {
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# targets and margins
set rvt_floor 0.35
set setup_margin 10e-12
set hold_margin 5e-12
# Incremental timing leaves slack a fraction of a picosecond from a full
# update, so a miss that was there before the swaps may move by this much.
set slack_noise 0.5e-12
set slack_steps {400e-12 300e-12 250e-12 200e-12 150e-12 100e-12 60e-12 30e-12}

# standard cells by flavour, fill, taps and decaps aside
proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set name [$master getName]
    if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc format_counts {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set text [list "$total cells"]
  foreach {flavour label} {L LVT R RVT SL SLVT} {
    lappend text [format "%s %d (%.1f%%)" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  return [join $text ", "]
}

# leakage at TT of each cell, the mean over its states, to rank the swaps
set leakage [dict create]
foreach lib $slow_lib_files {
  if {![string match *_SS_* [file tail $lib]]} continue
  set channel [open [string map {_SS_ _TT_} $lib]]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set cell {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell \(\"?([A-Za-z0-9_]+)\"?\)} $line -> cell]} {
      dict set leakage $cell {}
    } elseif {[regexp {^\s*value : ([-0-9.eE+]+);} $line -> value]} {
      set pending $value
    } elseif {[info exists pending] && [regexp {^\s*related_pg_pin : VDD;} $line]} {
      dict lappend leakage $cell $pending
      unset pending
    } elseif {[regexp {^\s*\}} $line]} {
      unset -nocomplain pending
    }
  }
  close $channel
}
dict for {cell values} $leakage {
  dict set leakage $cell [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# pins over their slew or capacitance limit
proc electrical_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins {*}[get_pins -quiet $pin]
    }
  }
  return $pins
}

# before the swaps
set counts_before [vt_counts]
set figures_before [timing_figures]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "leakage_eco: before: [format_counts $counts_before]"
puts "leakage_eco: before: [format_figures $figures_before]"
puts "leakage_eco: before: $slew_before slew and $cap_before capacitance violations"
report_stage 11_leakage_eco_start

# Candidates: LVT cells to RVT and SLVT cells to LVT, with a twin of the
# same footprint. Clock-tree cells keep their flavour, since a swap there
# moves insertion delay, skew and the port budgets at every corner.
set db [ord::get_db]
set candidates [dict create]
set clock_cells 0
set kept_cells 0
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavour]} continue
  if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name]} continue
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} {
    incr kept_cells
    continue
  }
  if {[drives_clock $inst]} {
    incr clock_cells
    continue
  }
  set twin [slower_twin [$db_inst getMaster]]
  if {$twin eq "NULL"} {
    incr kept_cells
    continue
  }
  set gain [expr {[dict get $leakage $name] - [dict get $leakage [$twin getName]]}]
  dict set candidates [get_full_name $inst] [list $inst $db_inst $flavour $twin $gain 0]
}
puts "leakage_eco: [dict size $candidates] candidates, $clock_cells clock-tree cells and $kept_cells others left as they are"

# a swapped cell back to its old master
proc swap_back {name} {
  [lindex [dict get $::candidates $name] 1] swapMaster [dict get $::swapped $name]
  dict unset ::swapped $name
}

# Cells of the batch whose slack is under their floor go back, those of
# least gain first and half of them at a time, until none is under. Cells
# that share a path then keep as many swaps as the path allows.
proc settle {names side floors} {
  set back 0
  while {[llength $names]} {
    set failing {}
    foreach name $names {
      if {![dict exists $::swapped $name]} continue
      if {[cell_slack [lindex [dict get $::candidates $name] 0] $side] < [dict get $floors $name]} {
        lappend failing [list $name [lindex [dict get $::candidates $name] 4]]
      }
    }
    set failing [lsort -real -index 1 $failing]
    foreach pair [lrange $failing 0 [expr {([llength $failing] - 1) / 2}]] {
      swap_back [lindex $pair 0]
      incr back
    }
    set names [lmap pair $failing {lindex $pair 0}]
  }
  return $back
}

# A swap also changes the cell's input capacitance, and so the delay of
# paths that do not pass through it. A path under the floor puts back the
# cells of the batch that lie on it, load its nets or share a clock net with
# its registers, and the whole batch if there are none.
proc guard {side floor batch} {
  set back 0
  set limit [expr {$floor - ($floor < 0.0 ? $::slack_noise : 1e-13)}]
  while {[llength [set ends [find_timing_paths -path_delay $side -slack_max [sta::time_sta_ui $limit] -group_path_count 1000 -endpoint_path_count 1]]]} {
    set culprits [dict create]
    foreach path_end $ends {
      set pins [lmap point [get_property $path_end points] {get_property $point pin}]
      foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end]] {
          if {[sta::is_clock $pin]} {
            lappend pins $pin
          }
        }
      }
      foreach pin $pins {
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          set name [get_full_name [get_cells -of_objects $other]]
          if {[dict exists $batch $name] && [dict exists $::swapped $name]} {
            dict set culprits $name 1
          }
        }
      }
    }
    if {![dict size $culprits]} {
      set culprits [dict filter $batch script {name value} {dict exists $::swapped $name}]
      if {![dict size $culprits]} {
        error [format "leakage_eco: %s slack %.2f ps under %.2f ps with no swap of the batch left" $side \
          [expr {1e12 * [sta::time_ui_sta [get_property [lindex $ends 0] slack]]}] [expr {1e12 * $floor}]]
      }
    }
    foreach name [dict keys $culprits] {
      swap_back $name
      incr back
    }
  }
  return $back
}

# Swaps in batches, by falling setup slack and, within a step, by leakage
# gained. Each batch is settled for hold with scan_en free, then for setup,
# then held to the worst slack before the swaps (or zero, if lower), and a
# cell goes back if it drives a new slew or capacitance violation.
# A cell that went back is not tried again, since the paths that stopped it
# are still there.
set setup_floor 0.0
set hold_floor 0.0
dict for {scene pair} $figures_before {
  set setup_floor [expr {min($setup_floor, [lindex $pair 0])}]
  set hold_floor [expr {min($hold_floor, [lindex $pair 1])}]
}
set total [tcl::mathop::+ {*}[dict values $counts_before]]
set rvt_needed [expr {int(ceil($rvt_floor * $total)) - [dict get $counts_before R]}]
set swapped [dict create]
set round 0
foreach step $slack_steps {
  while {$rvt_needed > 0} {
    set_case_analysis 0 [get_ports scan_en]
    set to_rvt {}
    set to_lvt {}
    dict for {name entry} $candidates {
      lassign $entry inst db_inst flavour twin gain tried
      if {$tried} continue
      if {[cell_slack $inst max] < $step} continue
      if {$flavour eq "L"} {
        lappend to_rvt [list $name $gain]
      } else {
        lappend to_lvt [list $name $gain]
      }
    }
    set batch [lmap pair [lrange [lsort -real -decreasing -index 1 $to_rvt] 0 [expr {$rvt_needed - 1}]] {lindex $pair 0}]
    set batch [concat $batch [lmap pair $to_lvt {lindex $pair 0}]]
    if {![llength $batch]} break
    set step_done [expr {[llength $to_rvt] <= $rvt_needed}]
    incr round

    unset_case_analysis [get_ports scan_en]
    set hold_floors [dict create]
    set setup_floors [dict create]
    foreach name $batch {
      dict set hold_floors $name [expr {min([cell_slack [lindex [dict get $candidates $name] 0] min], $hold_margin)}]
      dict set setup_floors $name $setup_margin
    }
    foreach name $batch {
      lassign [dict get $candidates $name] inst db_inst flavour twin gain
      dict set swapped $name [$db_inst getMaster]
      $db_inst swapMaster $twin
      dict set candidates $name [list $inst $db_inst $flavour $twin $gain 1]
    }

    set hold_back [settle $batch min $hold_floors]
    set_case_analysis 0 [get_ports scan_en]
    set setup_back [settle $batch max $setup_floors]
    set in_batch [dict create]
    foreach name $batch {
      dict set in_batch $name 1
    }
    incr setup_back [guard max $setup_floor $in_batch]
    unset_case_analysis [get_ports scan_en]
    incr hold_back [guard min $hold_floor $in_batch]
    set_case_analysis 0 [get_ports scan_en]
    set electrical_back 0
    if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
      foreach pin [electrical_violators] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
          set name [get_full_name [get_cells -of_objects $driver]]
          if {[dict exists $swapped $name] && [dict exists $in_batch $name]} {
            swap_back $name
            incr electrical_back
          }
        }
      }
    }

    set counts [vt_counts]
    set rvt_needed [expr {int(ceil($rvt_floor * $total)) - [dict get $counts R]}]
    puts [format "leakage_eco: round %d at %.0f ps: %d swapped, back for hold %d, setup %d, slew or capacitance %d; %s" \
      $round [expr {1e12 * $step}] [llength $batch] $hold_back $setup_back $electrical_back [format_counts $counts]]
    if {$step_done} break
  }
}
set_case_analysis 0 [get_ports scan_en]

# after the swaps
set counts_after [vt_counts]
set figures_after [timing_figures]
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "leakage_eco: after: [format_counts $counts_after]"
puts "leakage_eco: after: [format_figures $figures_after]"
puts "leakage_eco: after: $slew_after slew and $cap_after capacitance violations"
puts "leakage_eco: [dict size $swapped] cells swapped in place in $round rounds, no net routed again"

# before and after, hold with scan_en free
set channel [open $reports/11_leakage_eco.rpt w]
set heading [format "%-7s %7s %7s %7s %7s" "" cells LVT RVT SLVT]
dict for {scene pair} $figures_after {
  append heading [format " %9s %9s" "$scene setup" "$scene hold"]
}
puts $channel "$heading (ps)"
foreach label {before after} counts [list $counts_before $counts_after] figures [list $figures_before $figures_after] {
  set line [format "%-7s %7d %7d %7d %7d" $label [tcl::mathop::+ {*}[dict values $counts]] \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
  dict for {scene pair} $figures {
    append line [format " %9.1f %9.1f" [expr {1e12 * [lindex $pair 0]}] [expr {1e12 * [lindex $pair 1]}]]
  }
  puts $channel $line
}
puts $channel "[dict size $swapped] cells swapped in $round rounds, no net routed again"
close $channel

# the swaps stop short of any new miss
set failures {}
if {[dict get $counts_after R] < $rvt_floor * $total} {
  lappend failures [format "RVT %.1f%% is under the floor" [expr {100.0 * [dict get $counts_after R] / $total}]]
}
if {[dict get $counts_after SL] > $slvt_limit * $total} {
  lappend failures "SLVT over its limit"
}
dict for {scene pair} $figures_after {
  foreach side {0 1} label {setup hold} {
    set before [lindex [dict get $figures_before $scene] $side]
    if {[lindex $pair $side] < min($before, 0.0) - ($before < 0.0 ? $slack_noise : 1e-13)} {
      lappend failures "$label at $scene worse than before"
    }
  }
}
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  lappend failures "new slew or capacitance violations"
}
if {[llength $failures]} {
  error "leakage_eco: [join $failures {, }]"
}

# layout and netlist beside the database
set final [file rootname [file rootname $::env(STAGE_OUTPUT)]]
write_def $final.def
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $fillers $tap_cell] $final.v
report_stage 11_leakage_eco
