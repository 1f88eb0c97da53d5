source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# extracted parasitics of the routed database, at both corners
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach scene $backend_corners {
  read_spef -corner $scene $spef
}
report_stage 9_eco_start
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/9_eco_start_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/9_eco_start_hold.rpt

# Clock leaf nets with a slow edge at their registers. The specification
# allows 60 ps of clock slew at TT at every register clock pin; sign-off read
# 69 ps at TT (75 ps at SS) on the leaves below the coefficient generator's
# clock gate, whose buffers stand beside the gate, up to 45 um from their
# registers. Each such leaf's driver is moved to the middle of its registers,
# so that the long wire is on its input, which drives one pin. A leaf counts
# when a register clock pin reads more than 60 ps at SS (about 55 at TT).
set leaf_slew_limit 60.0
set leaf_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $leaf_slew_limit} continue
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set leaf_drivers [$inst getName] $inst
    }
  }
}

# High-fanout nets with slow loads. Sign-off limits the transition at every
# data pin to 320 ps at TT and FF, and the flow's slew repair, on global-route
# parasitics, left two nets of the co-phasing unit, each one BUFx24 driving
# about 100 loads, at 372 and 424 ps on the routed database's extraction (run
# r8; 95 pins over the limit at FF after sign-off). Every net with more than
# eco_split_group loads and a load over eco_split_slew at SS or FF is split:
# its loads are halved at the median across the wider side of their box
# until each part has at most eco_split_group pins, and each part gets a
# buffer of its own at its centre. The threshold, 85% of the limit, leaves
# room for the reroute and for the threshold-voltage swaps after it.
set eco_split_slew 272.0
set eco_split_group 32
set eco_split_cell BUFx12f_ASAP7_75t_L

proc eco_slow_nets {limit group} {
  set found {}
  foreach net [get_nets -hierarchical *] {
    set pins [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $pins] <= $group} continue
    set worst 0.0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      lappend found [list $net $worst]
    }
  }
  return $found
}

proc eco_bisect {loads group} {
  if {[llength $loads] <= $group} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_bisect [lrange $sorted 0 [expr {$half - 1}]] $group] \
    [eco_bisect [lrange $sorted $half end] $group]]
}

proc eco_split_net {net worst group cell index} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set parts [eco_bisect $loads $group]
  foreach part $parts {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    insert_buffer -buffer_cell $cell -net $net -load_pins [lmap load $part {lindex $load 0}] \
      -location [list [format %.3f $x] [format %.3f $y]] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    incr index
  }
  puts [format "eco: %s, %d loads up to %.1f ps, split in %d parts" [get_full_name $net] \
    [llength $loads] $worst [llength $parts]]
  return $index
}

set slow_nets [eco_slow_nets $eco_split_slew $eco_split_group]
puts "eco: [llength $slow_nets] nets with more than $eco_split_group loads and a load over $eco_split_slew ps"

# shift hops are timed for hold with scan_en free, as in the earlier stages
unset_case_analysis [get_ports scan_en]
set hold_worst [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]
set setup_worst [sta::worst_slack_cmd max]
if {$setup_worst >= 0 && $hold_worst >= 0 && [dict size $leaf_drivers] == 0 && [llength $slow_nets] == 0} {
  puts "eco: nothing to repair"
  report_stage 9_eco
  return
}

# cells before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer removal would merge two routed nets into one, so the repair only
# resizes and adds cells, and the added cells are legalized around the rest.
global_route -start_incremental
dict for {name inst} $leaf_drivers {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$box getDX] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$box getDY] / 2}]
  puts [format "eco: clock leaf driver %s (%d registers) moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name \
    [llength $xs] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
set split_index 0
foreach entry $slow_nets {
  set split_index [eco_split_net [lindex $entry 0] [lindex $entry 1] $eco_split_group $eco_split_cell $split_index]
}
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
set_dont_use $slvt_cells
cap_slvt $slvt_limit
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Every signal wire is taken off and the block is routed again from its
# global route, whose guides the incremental global route has brought up to
# date for the changed nets. Two runs that routed again only the changed nets
# and their neighbours stopped in the router's third pass with DRT-1231 on a
# register D pin that no repair had touched: in its repair passes the router
# takes a pin into a worker where an existing wire ends on it, and keeps only
# the access points inside that worker, so a wire that ends away from the
# pin's present access points can leave it none. A route from the guides has
# no such wires. Its passes also cost no more than those of the partial
# route, whose first passes visit the whole block all the same (about 21
# minutes each). The setup margin above allows for the rerouted wires.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
# A net keeps its wires only where it has no guide to be routed from; the
# count is printed, and is expected to be zero.
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getGuides]] == 0} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: $changed cells new, moved or resized; $cleared signal nets routed again from the global route, $kept kept their wires for want of a guide"

# Access points are computed for the placement as it now stands.
pin_access

# A pin that still has no access point stops the router (DRT-1231). The Tcl
# error carries only the message code, so the pin is read from the stage's
# log. The first retry takes the wires off every net of the cells within 3 um
# of that pin and routes again; on a second stop every signal wire is taken
# off again and the block is routed from its global route; a third stops the
# stage.
proc eco_blocked_pin {message} {
  if {[regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    return $pin_name
  }
  set log [file join [file dirname $::reports] logs 9_eco.log]
  if {![file readable $log]} {
    error "eco: detailed route stopped ($message) and the stage log $log cannot be read"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $found] == 0} {
    error "eco: detailed route stopped ($message) and the log names no pin"
  }
  return [lindex $found end]
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/9_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] && ![string match {*does not have access point*} $message]} {
    error "eco: detailed route stopped: $message"
  }
  if {$attempt >= 3} {
    error "eco: detailed route stopped on a pin without access point in attempt $attempt: $message"
  }
  set pin_name [eco_blocked_pin $message]
  set split [string last / $pin_name]
  set inst [eco_find_inst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: detailed route stopped on $pin_name, which names no instance"
  }
  global_route -start_incremental
  set cleared 0
  if {$attempt == 1} {
    set window [expr {3 * $dbu}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $window}]
    set y0 [expr {[$box yMin] - $window}]
    set x1 [expr {[$box xMax] + $window}]
    set y1 [expr {[$box yMax] + $window}]
    set nets [dict create]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: no access point on $pin_name, $cleared nets of the cells within 3 um routed again"
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: no access point on $pin_name again, all $cleared signal nets routed again from the global route"
  }
  global_route -end_incremental
}
check_antennas -report_file $reports/9_eco_antennas.rpt

set violations 0
if {[file exists $reports/9_eco_drc.rpt]} {
  set channel [open $reports/9_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations violations left"

estimate_parasitics -global_routing
report_stage 9_eco
