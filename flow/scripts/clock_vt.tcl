# clock figures at SS alone, as the project's clock check reads them
set backend_corners {ss}
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# clk skew and insertion by threshold-voltage swaps of clock-tree cells in
# place, on the routed database after the ECO. The tree of run r4 reaches
# 334.5 to 456.8 ps at SS (skew 122.3 ps, limits 100 and 450 ps); the late
# registers sit below the gated branches of the co-phasing unit. Every clock
# buffer or gate whose registers all arrive at least late_guard after the
# earliest register, and some of them past the skew target, goes one flavour
# lower (RVT to LVT, LVT to SLVT), which takes delay off its branch alone.
# Each round takes the highest such cells, so that a branch is sped up near
# its root first, and then measures again. No cell moves and no wire
# changes; hold is repaired after this stage, in the hold stage.

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef [file rootname $::env(STAGE_INPUT)].spef

# The clock check reads skew as the latest register arrival with the late
# derate less the earliest with the early derate (report_clock_latency), in
# ps like every figure here.
set skew_target [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : 90.0}]
set late_guard [expr {[info exists ::env(LATE_GUARD)] ? $::env(LATE_GUARD) : 10.0}]
set max_rounds 12

# worst setup and hold at SS, the session's only scene
proc clock_timing {} {
  set setup [sta::worst_slack_scene [sta::cmd_scene] max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_scene [sta::cmd_scene] min]
  set_case_analysis 0 [get_ports scan_en]
  return [format "ss setup %.1f hold %.1f ps" [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
}

# faster twin of a master: RVT to LVT, LVT to SLVT, same footprint
proc faster_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
  if {$twin ne "NULL" && [footprint $twin] ne [footprint $master]} {
    return NULL
  }
  return $twin
}

proc clock_tree_walk {net parent} {
  global clock_parent clock_children clock_leaf_pins
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output eq "NULL"} continue
      set clock_parent($inst) $parent
      lappend clock_children($parent) $inst
      clock_tree_walk $output $inst
    } else {
      lappend clock_leaf_pins($parent) [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# earliest (early derate) and latest (late derate) register arrival below
# each node, at SS
proc span {node} {
  global clock_children clock_leaf_pins lo hi
  set low 1e9
  set high -1e9
  if {[info exists clock_leaf_pins($node)]} {
    foreach pin $clock_leaf_pins($node) {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
      }
    }
  }
  if {[info exists clock_children($node)]} {
    foreach child $clock_children($node) {
      span $child
      set low [expr {min($low, $lo($child))}]
      set high [expr {max($high, $hi($child))}]
    }
  }
  set lo($node) $low
  set hi($node) $high
}

clock_tree_walk [[$block findBTerm clk] getNet] ROOT
puts "clock_vt: [array size clock_parent] clock buffers and gates under clk"

set figures_before [clock_timing]
span ROOT
set clock_before_lo $lo(ROOT)
set clock_before_hi $hi(ROOT)
puts [format "clock_vt: before: clk %.1f to %.1f ps, skew %.1f ps; %s" $lo(ROOT) $hi(ROOT) \
  [expr {$hi(ROOT) - $lo(ROOT)}] $figures_before]

set swapped [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  span ROOT
  set floor [expr {$lo(ROOT) + $late_guard}]
  set late [expr {$lo(ROOT) + $skew_target}]
  if {$hi(ROOT) <= $late} break
  # highest nodes whose registers are all later than the floor and some of
  # them past the target
  set batch {}
  foreach node [array names clock_parent] {
    if {$lo($node) < $floor || $hi($node) <= $late} continue
    if {[dict exists $swapped [$node getName]] && [faster_twin [$node getMaster]] eq "NULL"} continue
    set parent $clock_parent($node)
    set highest 1
    while {$parent ne "ROOT"} {
      if {$lo($parent) >= $floor && $hi($parent) > $late && [faster_twin [$parent getMaster]] ne "NULL"} {
        set highest 0
        break
      }
      set parent $clock_parent($parent)
    }
    if {$highest && [faster_twin [$node getMaster]] ne "NULL"} {
      lappend batch $node
    }
  }
  if {![llength $batch]} break
  foreach node $batch {
    set old [$node getMaster]
    $node swapMaster [faster_twin $old]
    dict lappend swapped [$node getName] [$old getName]
  }
  span ROOT
  puts [format "clock_vt: round %d: %d cells faster; clk %.1f to %.1f ps, skew %.1f ps" $round [llength $batch] \
    $lo(ROOT) $hi(ROOT) [expr {$hi(ROOT) - $lo(ROOT)}]]
}

set figures_after [clock_timing]
span ROOT
puts [format "clock_vt: after: clk %.1f to %.1f ps, skew %.1f ps; %s" $lo(ROOT) $hi(ROOT) \
  [expr {$hi(ROOT) - $lo(ROOT)}] $figures_after]
set masters {}
dict for {name old} $swapped {
  lappend masters "[lindex $old 0]>[[[$block findInst $name] getMaster] getName]"
}
set counts [dict create]
foreach m $masters { dict incr counts $m }
puts "clock_vt: [dict size $swapped] cells swapped: $counts"

set channel [open $reports/9_eco_clock.rpt w]
puts $channel [format "before: clk %.1f to %.1f ps, skew %.1f ps; %s" $clock_before_lo $clock_before_hi \
  [expr {$clock_before_hi - $clock_before_lo}] $figures_before]
puts $channel [format "after:  clk %.1f to %.1f ps, skew %.1f ps; %s" $lo(ROOT) $hi(ROOT) [expr {$hi(ROOT) - $lo(ROOT)}] $figures_after]
puts $channel "[dict size $swapped] cells swapped: $counts"
close $channel
if {$hi(ROOT) - $lo(ROOT) > 100.0 || $hi(ROOT) > 450.0} {
  puts "clock_vt: clk still over the limits of the specification (skew 100 ps, insertion 450 ps)"
}
report_stage 9_eco_clock
