set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cell area after scan replacement
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF(H|L)Q?N?(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set scan_master [[ord::get_db] findMaster SDF${edge}${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      set scan_master [[ord::get_db] findMaster SDF${edge}x1_$suffix]
    }
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}
set scan_cell_area [expr {$cell_area + $scan_growth}]

# outline height from 52% over the L core of 1.6 H^2, in whole row pairs
set l_core_fraction [expr {1.0 - $notch_width_fraction * $notch_height_fraction}]
set height_step [expr {2 * $row_height}]
set computed_height [expr {sqrt(($scan_cell_area + $macro_area) / ($target_utilization * 2.0 * $l_core_fraction))}]
set computed_height [expr {ceil($computed_height / $height_step - 1e-9) * $height_step}]
puts [format "floorplan: cells %.1f um2, %d flops add %.1f um2 as scan flops, cells after scan %.1f um2, macros %.1f um2" \
  $cell_area $flop_count $scan_growth $scan_cell_area $macro_area]
puts [format "floorplan: H from the synthesized area %.2f um" $computed_height]
if {$outline_height ne ""} {
  set height $outline_height
  puts [format "floorplan: H fixed at %.2f um" $height]
} else {
  set height $computed_height
}
set width [expr {2.0 * $height}]
set notch_x [expr {$width * (1.0 - $notch_width_fraction)}]
set notch_y [expr {$height * (1.0 - $notch_height_fraction)}]
set l_core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: core W %.3f H %.3f, notch %.3f x %.3f, L core %.1f um2, utilization %.1f%%" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $l_core_area \
  [expr {100.0 * ($scan_cell_area + $macro_area) / $l_core_area}]]

# L core, and the die grown from it by the margin on every side
set m $core_margin
set core_outline [list \
  $m $m [expr {$width + $m}] $m [expr {$width + $m}] [expr {$notch_y + $m}] \
  [expr {$notch_x + $m}] [expr {$notch_y + $m}] [expr {$notch_x + $m}] [expr {$height + $m}] $m [expr {$height + $m}]]
set die_width [expr {$width + 2 * $m}]
set die_height [expr {$height + 2 * $m}]
set die_notch_x [expr {$notch_x + 2 * $m}]
set die_notch_y [expr {$notch_y + 2 * $m}]
set die_outline [list \
  0 0 $die_width 0 $die_width $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros
proc find_macro {name master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "^${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name in $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# The macros stand on the first row boundary above the core's south edge that
# is also on the M4 track pitch, so that their pins land on tracks.
set macro_y $m
while {abs($macro_y / $macro_track_pitch - round($macro_y / $macro_track_pitch)) > 1e-6} {
  set macro_y [expr {$macro_y + $row_height}]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set x $m
foreach entry $macro_row {
  lassign $entry name orient gap
  set inst [find_macro $name $ram_256x128]
  if {$gap eq "channel"} {
    set x [expr {$m + [snap_up [expr {$x - $m + $channel_width}] $macro_grid]}]
  } else {
    set x [expr {$m + [snap_up [expr {$x - $m}] $site_width]}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set macro_width [expr {[[$inst getBBox] getDX] / double($dbu)}]
  puts [format "floorplan: %s %s at (%.3f %.3f)" $name $orient $x $macro_y]
  set x [expr {$x + $macro_width}]
}
set macro_row_east $x

lassign $corner_macro name orient
set inst [find_macro $name $ram_256x32]
$inst setOrient $orient
set corner_x [expr {$m + floor(($width - [[$inst getMaster] getWidth] / double($dbu)) / $site_width) * $site_width}]
set corner_x [expr {round($corner_x * $dbu)}]
$inst setLocation $corner_x [expr {round($macro_y * $dbu)}]
$inst setPlacementStatus FIRM
puts [format "floorplan: %s %s at (%.3f %.3f)" $name $orient [expr {$corner_x / double($dbu)}] $macro_y]
set corner_west [expr {$corner_x / double($dbu)}]

# taps and endcaps, with rows cut at the macro halo
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# pins by interface, spread evenly along their edge
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_near {layer_name coordinate} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

proc spread_pins {names layer x0 y0 x1 y1 {inward {}}} {
  set count [llength $names]
  set step_x [expr {($x1 - $x0) / double($count)}]
  set step_y [expr {($y1 - $y0) / double($count)}]
  set length 0.2
  if {$step_x == 0.0} {
    set size [list $length 0.024]
  } else {
    set size [list 0.024 $length]
  }
  set i 0
  foreach name $names {
    set x [expr {$x0 + ($i + 0.5) * $step_x}]
    set y [expr {$y0 + ($i + 0.5) * $step_y}]
    # on the track nearest the even spread, or the router finds no access
    # point on a pin held inside the die (DRT-0206)
    if {$step_x == 0.0} {
      set y [track_near $layer $y]
    } else {
      set x [track_near $layer $x]
    }
    if {$inward eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list [expr {$x - $length / 2}] $y] -pin_size $size
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    }
    incr i
  }
  return $count
}

set placed_pins 0

# estimate stream on the inner edge of the notch
set names [ports_matching {ce_*}]
incr placed_pins [spread_pins $names $pin_layer_horizontal \
  $die_notch_x [expr {$die_notch_y + $pin_corner_margin}] $die_notch_x [expr {$die_height - $pin_corner_margin}] west]

# clocks, resets, report and APB on the south edge east of the macro row, clk first
set names [concat {clk rst_n} [ports_matching {rpt_*}] {pclk presetn} [ports_matching {apb_*}]]
incr placed_pins [spread_pins $names $pin_layer_vertical \
  [expr {$macro_row_east + $macro_halo + $pin_corner_margin}] 0 \
  [expr {$corner_west - $macro_halo - $pin_corner_margin}] 0]

# scan on the north edge of the west part, each chain's input beside its output
set names {scan_en}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend names "scan_in\[$i\]" "scan_out\[$i\]"
}
incr placed_pins [spread_pins $names $pin_layer_vertical \
  $pin_corner_margin $die_height [expr {$die_notch_x - $pin_corner_margin}] $die_height]

set port_count [llength [$block getBTerms]]
if {$placed_pins != $port_count} {
  error "placed $placed_pins pins of $port_count ports"
}
