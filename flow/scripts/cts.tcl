set backend_corners ss
source [file join [file dirname [info script]] backend.tcl]
read_sdc $::env(FUNC_SDC)

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers that talk to them. They are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# clock gates cloned by register group
# One gate serves every register of its enable, up to 1,594 in the scorer,
# and the tree builder then put six buffer levels (210 ps) below it, which set
# the insertion delay of the whole clk tree. Each large gate is cloned once for
# each group of nearby registers, so the levels move above the gates, where
# the tree builder balances them with the rest of the tree.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set clone_group 128
set gate_clones 0
set cloned_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $clone_group} continue
  incr cloned_gates
  set groups [split_sinks $sinks $clone_group]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr gate_clones
    }
    incr index
  }
}
puts "cts: $cloned_gates clock gates over $clone_group registers, $gate_clones clones added"
detailed_placement

# register trees, clk and pclk
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# clk root buffer beside the pin
# The constraints drive clk with a BUFx2, which took 70 to 80 ps and a 175 ps
# slew into the root wires. A BUFx24 at the pin carries them instead.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set clock_root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_root_buffer]
set clock_root [odb::dbNet_create $block clock_root]
$clock_root setSigType CLOCK
$clock_root_buffer setLocation \
  [expr {min(max([$pin_box xCenter], [$core_box xMin]), [$core_box xMax] - 5 * $dbu)}] \
  [expr {min(max([$pin_box yCenter], [$core_box yMin]), [$core_box yMax] - 5 * $dbu)}]
$clock_root_buffer setPlacementStatus PLACED
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_root
}
[$clock_root_buffer findITerm A] connect $clock_net
[$clock_root_buffer findITerm Y] connect $clock_root

# clk delay buffers out
# The tree builder balances the gated branches of clk by modelled delays and
# overshot by up to 60 ps, placing its delay buffers only on edges that the
# tree already has. They are taken out, and the tree is balanced below by
# measured arrivals instead.
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_*_clk [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr delay_buffers
}
puts "cts: $delay_buffers delay buffers of the tree builder taken out"
estimate_parasitics -placement

# measured balancing of clk
# Nodes are the clock buffers and gates. A leaf is a node whose output drives
# register clock pins, and each leaf is held to the mean arrival of its pins.
# Every pass delays the highest node whose leaves are all early by at least
# one buffer, in front of its input, and then measures again. Registers that
# share a net with other nodes get a chain of their own.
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
      lappend clock_leaf_pins($parent) $iterm
    }
  }
}

proc leaf_arrivals {} {
  global clock_parent clock_children clock_leaf_pins leaf_arrival
  foreach name {clock_parent clock_children clock_leaf_pins leaf_arrival} {
    array unset $name
  }
  clock_tree_walk [[$::block findBTerm clk] getNet] ROOT
  foreach node [array names clock_leaf_pins] {
    set sum 0.0
    set count 0
    foreach iterm $clock_leaf_pins($node) {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count} {
      set leaf_arrival($node) [expr {$sum / $count}]
    }
  }
}

proc least_deficit {node target} {
  global clock_children leaf_arrival deficit
  set least 1e9
  if {[info exists leaf_arrival($node)]} {
    set least [expr {$target - $leaf_arrival($node)}]
  }
  if {[info exists clock_children($node)]} {
    foreach child $clock_children($node) {
      set least [expr {min($least, [least_deficit $child $target])}]
    }
  }
  set deficit($node) $least
  return $least
}

proc delay_chain {net count x y} {
  global delay_chain_index delay_chains
  lappend delay_chains [list clock_delay_$delay_chain_index clock_delay_[expr {$delay_chain_index + $count - 1}] $count]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$delay_chain_index]
    set output [odb::dbNet_create $::block clock_delay_net_$delay_chain_index]
    incr delay_chain_index
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  return $net
}

proc pad_tree {node target step round} {
  global clock_children clock_leaf_pins leaf_arrival deficit
  set count [expr {int(floor($deficit($node) / $step + $round))}]
  if {$node ne "ROOT" && $count > 0} {
    set input [$node findITerm [expr {[string match ICG* [[$node getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
    $input disconnect
    lassign [$node getLocation] x y
    $input connect [delay_chain $net $count $x $y]
    return $count
  }
  set added 0
  if {[info exists clock_children($node)]} {
    foreach child $clock_children($node) {
      incr added [pad_tree $child $target $step $round]
    }
    if {$node ne "ROOT" && [info exists leaf_arrival($node)]} {
      set count [expr {int(floor(($target - $leaf_arrival($node)) / $step + $round))}]
      if {$count > 0} {
        set x 0
        set y 0
        foreach iterm $clock_leaf_pins($node) {
          lassign [[$iterm getInst] getLocation] pin_x pin_y
          incr x $pin_x
          incr y $pin_y
        }
        set pins [llength $clock_leaf_pins($node)]
        set net [delay_chain [[lindex $clock_leaf_pins($node) 0] getNet] $count [expr {$x / $pins}] [expr {$y / $pins}]]
        foreach iterm $clock_leaf_pins($node) {
          $iterm disconnect
          $iterm connect $net
        }
        incr added $count
      }
    }
  }
  return $added
}

proc chain_step {} {
  global delay_chains
  set sum 0.0
  set count 0
  foreach chain $delay_chains {
    lassign $chain first last buffers
    set input [get_property [get_pins $first/A] arrival_max_rise]
    set output [get_property [get_pins $last/Y] arrival_max_rise]
    if {[string is double -strict $input] && [string is double -strict $output]} {
      set sum [expr {$sum + $output - $input}]
      incr count $buffers
    }
  }
  set delay_chains {}
  return [expr {$count ? $sum / $count : 0.0}]
}

# The target is the latest leaf. Three passes round down with the measured
# buffer delay, and the last rounds up from 0.7 of a buffer.
set delay_chain_index 0
set delay_chains {}
leaf_arrivals
set balance_target 0.0
foreach node [array names leaf_arrival] {
  set balance_target [expr {max($balance_target, $leaf_arrival($node))}]
}
set balance_step 30.0
for {set pass 1} {$pass <= 4} {incr pass} {
  least_deficit ROOT $balance_target
  set added [pad_tree ROOT $balance_target $balance_step [expr {$pass == 4 ? 0.3 : 0.0}]]
  estimate_parasitics -placement
  leaf_arrivals
  set measured [chain_step]
  set earliest [lindex [lsort -real [lmap node [array names leaf_arrival] {set leaf_arrival($node)}]] 0]
  puts [format "cts: balance pass %d, %d buffers of %.1f ps, leaves from %.1f ps to a target of %.1f ps" \
    $pass $added $measured $earliest $balance_target]
  if {$measured > 0} {
    set balance_step $measured
  }
}

# SRAM clock pins back on the ungated tree
# Each goes on the buffer output near it whose arrival is closest to the mean
# arrival at the registers of its clock.
proc ungated_tree {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

# Each SRAM clock pin loads its net with 25 fF, fifty flop clock pins, which
# made the buffer that it shared with a gate and its registers 45 ps late. So
# each SRAM gets a buffer of its own beside the chosen driver, and the driver
# is chosen for the mean arrival less that buffer's delay (55 to 73 ps at SS
# over up to 43 um).
set sram_reach 50.0
set sram_buffer BUFx8_ASAP7_75t_L
set sram_buffer_delay 65.0
set target [expr {[mean_register_arrival clk] - $sram_buffer_delay}]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net [ungated_tree $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [string match sram_clock_buffer* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] found driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set arrival [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set miss [expr {abs($arrival - $target)}]
      set near [expr {$distance <= $sram_reach}]
      if {$best eq "" || $near > $best_near || ($near == $best_near && ($near ? $miss < $best_miss : $distance < $best_distance))} {
        lassign [list $net $near $miss $distance $arrival $driver_x $driver_y] best best_near best_miss best_distance best_arrival best_x best_y
      }
    }
  }
  if {$best eq ""} {
    error "cts: no clock buffer under [$root getName] for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  incr sram_index
  $net setSigType CLOCK
  $buffer setLocation $best_x $best_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s clock on %s, driver %.1f um away, arrival %.1f ps against a target of %.1f ps" \
    [$inst getName] [$best getName] $best_distance $best_arrival $target]
}

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks {clk pclk} > $reports/7_cts_latency.rpt
report_clock_skew
foreach entry $sram_clocks {
  set name [[lindex $entry 0] getName]
  puts [format "cts: %s clock arrival %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
report_stage 7_cts_tree

# setup repair may reach for SLVT
# The iteration bound keeps the stage near a quarter of an hour at 130,000
# cells. Hold is repaired in the next stage, with the fast corner loaded.
set setup_repair_iterations 1500
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations $setup_repair_iterations -verbose
set_dont_use $slvt_cells
cap_slvt $slvt_limit

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 7_cts_setup
