source [file join [file dirname [info script]] ../../flow/scripts/settings.tcl]

set failures 0
proc item {name body} {
  global failures
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr failures
  } else {
    puts "pass $name: $result"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# the corners of a polygon, without repeated or collinear points
proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set list {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [list [[$points get $i] x] [[$points get $i] y]]
    if {$point ne [lindex $list end]} {
      lappend list $point
    }
  }
  if {[lindex $list 0] eq [lindex $list end]} {
    set list [lrange $list 0 end-1]
  }
  set corners {}
  set count [llength $list]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $list [expr {($i - 1 + $count) % $count}]] x0 y0
    lassign [lindex $list $i] x1 y1
    lassign [lindex $list [expr {($i + 1) % $count}]] x2 y2
    if {($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1) != 0} {
      lappend corners [list $x1 $y1]
    }
  }
  return [lsort $corners]
}

proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set sum 0.0
  for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set sum [expr {$sum + double([$a x]) * [$b y] - double([$b x]) * [$a y]}]
  }
  return [expr {abs($sum) / 2.0}]
}

# the net that a pin drives, through the buffers and inverters that follow it
proc buffered_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list $iterm [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

# the input port behind a pin, back through clock gates, buffers and inverters
proc source_port {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {![dict exists $seen $net]} {
    dict set seen $net 1
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] [[$iterm getMTerm] getName] is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "net [$net getName] is driven by [[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
  error "[[$iterm getInst] getName] [[$iterm getMTerm] getName] sits on a loop"
}

if {[catch {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_db $::env(STAGE_INPUT)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [box [$block getDieArea]]
  set core [box [$block getCoreArea]]
} message]} {
  puts "FAIL database: $message"
  exit 1
}

# outline
set notch {}
item "L outline" {
  lassign $core cx0 cy0 cx1 cy1
  set width [expr {$cx1 - $cx0}]
  set height [expr {$cy1 - $cy0}]
  set notch_width [expr {round($width * $notch_width_fraction)}]
  set notch_height [expr {round($height * $notch_height_fraction)}]
  if {abs($width - 2 * $height) > 2} {
    error "core [um $width] x [um $height] um is not 2:1"
  }
  set expected [lsort [list \
    [list $cx0 $cy0] [list $cx1 $cy0] [list $cx1 [expr {$cy1 - $notch_height}]] \
    [list [expr {$cx1 - $notch_width}] [expr {$cy1 - $notch_height}]] \
    [list [expr {$cx1 - $notch_width}] $cy1] [list $cx0 $cy1]]]
  if {[polygon_points [$block getCoreAreaPolygon]] ne $expected} {
    error "core polygon [polygon_points [$block getCoreAreaPolygon]] is not the L $expected"
  }
  lassign $die dx0 dy0 dx1 dy1
  set margin [expr {$cx0 - $dx0}]
  set die_expected [lsort [list \
    [list $dx0 $dy0] [list $dx1 $dy0] [list $dx1 [expr {$cy1 - $notch_height + $margin}]] \
    [list [expr {$cx1 - $notch_width + $margin}] [expr {$cy1 - $notch_height + $margin}]] \
    [list [expr {$cx1 - $notch_width + $margin}] $dy1] [list $dx0 $dy1]]]
  if {[polygon_points [$block getDieAreaPolygon]] ne $die_expected} {
    error "die polygon [polygon_points [$block getDieAreaPolygon]] is not the L grown by [um $margin] um"
  }
  set notch [list [expr {$cx1 - $notch_width + $margin}] [expr {$cy1 - $notch_height + $margin}] $dx1 $dy1]
  format "core W %s H %s um, notch %s x %s um at the north-east, die margin %s um" \
    [um $width] [um $height] [um $notch_width] [um $notch_height] [um $margin]
}

# the outline frozen at RTL freeze, whatever netlist the floorplan read
item "frozen outline" {
  if {$outline_height eq ""} {
    error "the flow settings give no frozen outline height"
  }
  lassign $die dx0 dy0 dx1 dy1
  set frozen_width [expr {round(318.60 * $dbu)}]
  set frozen_height [expr {round(159.84 * $dbu)}]
  if {$dx1 - $dx0 != $frozen_width || $dy1 - $dy0 != $frozen_height} {
    error "die [um [expr {$dx1 - $dx0}]] x [um [expr {$dy1 - $dy0}]] um, frozen at [um $frozen_width] x [um $frozen_height] um"
  }
  format "die %s x %s um as frozen" [um $frozen_width] [um $frozen_height]
}

# whether a routed wire has a point inside a box
# The wire's bounding box comes back as a type that Tcl cannot read, so the
# wire is decoded point by point.
proc wire_in_box {wire area} {
  lassign $area x0 y0 x1 y1
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

item "empty notch" {
  if {$notch eq ""} {
    error "no outline"
  }
  set found {}
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $notch]} {
      lappend found "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[overlaps [box [$inst getBBox]] $notch]} {
      lappend found "instance [$inst getName]"
    }
  }
  set shapes 0
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        incr shapes
        if {[overlaps [box $shape] $notch]} {
          lappend found "[$net getName] grid shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wires
      if {[wire_in_box $wire $notch]} {
        lappend found "wire of [$net getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
          if {[overlaps [box $pin_box] $notch]} {
            lappend found "pin [$bterm getName]"
          }
        }
      }
    }
  }
  if {$shapes == 0} {
    error "no power grid to check"
  }
  if {[llength $found]} {
    error "[llength $found] objects in the notch, first [lrange $found 0 4]"
  }
  format "no row, instance, pin, grid shape (of %d) or routed net (%d) in the notch" $shapes $wires
}

item "utilization" {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {($cells + $macros) / [polygon_area [$block getCoreAreaPolygon]]}]
  if {$target_utilization != 0.52} {
    error "the flow starts from [expr {100 * $target_utilization}]%, not 52%"
  }
  # 52% at the floorplan, then port buffers, the clock tree and repair on
  # top: 55.2% at global route, so 60% means that repair ran away
  if {$utilization < 0.51 || $utilization > 0.60} {
    error [format "%.1f%% over the L is outside 51%% to 60%%" [expr {100 * $utilization}]]
  }
  format "%.1f%% over the L core (cells, taps and macros, no fill), band 51%% to 60%%, start 52%%" [expr {100 * $utilization}]
}

# macros
item "macros" {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  set expected [concat $macro_row [list [list {*}$corner_macro corner]]]
  if {[llength $found] != [llength $expected]} {
    error "[llength $found] macros, expected [llength $expected]"
  }
  lassign $core cx0 cy0 cx1 cy1
  lassign $notch nx0 ny0
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set track [expr {round($macro_track_pitch * $dbu)}]
  set previous_east $cx0
  set lines {}
  foreach entry $expected {
    lassign $entry name orient gap
    set master [expr {$gap eq "corner" ? $ram_256x32 : $ram_256x128}]
    set matches {}
    foreach inst $found {
      if {[[$inst getMaster] getName] eq $master && [regexp "^${name}(\[./\]|$)" [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "[llength $matches] instances of $master in $name"
    }
    set inst [lindex $matches 0]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MY}} {
      error "$name is [$inst getOrient]; only R0 and MY are allowed"
    }
    if {[$inst getOrient] ne $orient} {
      error "$name is [$inst getOrient], expected $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "$name is [$inst getPlacementStatus]"
    }
    if {($y0 - $cy0) % [$tech getManufacturingGrid] || $y0 % $track || $x0 % [$tech getManufacturingGrid]} {
      error "$name at ([um $x0] [um $y0]) is off the manufacturing grid or the M4 track pitch"
    }
    if {($x0 - $cx0) % $site_width} {
      error "$name at [um $x0] is off the site grid"
    }
    if {$y0 - $cy0 >= round(8 * $row_height * $dbu)} {
      error "$name at [um $y0] does not stand on the south edge"
    }
    if {$gap eq "corner"} {
      if {$cx1 - $x1 >= $site_width || $x0 < $nx0} {
        error "$name at ([um $x0] [um $y0]) is not against the east edge in the south-east corner"
      }
    } else {
      set space [expr {$x0 - $previous_east}]
      if {$gap eq "channel"} {
        if {$space < round(($channel_width - 1) * $dbu) || $space > round(($channel_width + 2) * $dbu)} {
          error "channel west of $name is [um $space] um, expected about $channel_width"
        }
      } elseif {$space < 0 || $space >= $site_width} {
        error "$name is [um $space] um from its western neighbour, expected back to back"
      }
      if {$x1 > $nx0} {
        error "$name reaches into the east part"
      }
      set previous_east $x1
    }
    lappend lines "$name [$inst getOrient] ([um $x0] [um $y0])"
  }
  join $lines ", "
}

item "keep-outs" {
  set halo [expr {round($macro_halo * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      lappend macro_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
  }
  if {$macro_boxes eq ""} {
    error "no macros"
  }
  set found {}
  foreach row [$block getRows] {
    foreach keepout $macro_boxes {
      if {[overlaps [box [$row getBBox]] $keepout]} {
        lappend found "row [$row getName]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach keepout $macro_boxes {
      if {[overlaps [box [$inst getBBox]] $keepout]} {
        lappend found [$inst getName]
      }
    }
  }
  if {[llength $found]} {
    error "[llength $found] rows or cells inside a macro halo, first [lrange $found 0 4]"
  }
  format "no row or cell within %s um of a macro" $macro_halo
}

# pins
item "pin sides" {
  lassign $die dx0 dy0 dx1 dy1
  lassign $notch nx0 ny0
  set row_east 0
  set corner_west $dx1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      if {$x1 <= $nx0} {
        set row_east [expr {max($row_east, $x1)}]
      } else {
        set corner_west [expr {min($corner_west, $x0)}]
      }
    }
  }
  set south {}
  set counts [dict create notch 0 south 0 north 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      error "$name has [llength $pins] pins"
    }
    set pin [lindex $pins 0]
    lassign [box [$pin getBBox]] x0 y0 x1 y1
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
      error "$name is on $layer, above $max_routing_layer"
    }
    if {[string match ce_* $name]} {
      set side notch
      set ok [expr {$x1 == $nx0 && $y0 >= $ny0 && $y1 <= $dy1}]
    } elseif {[string match scan_* $name]} {
      set side north
      set ok [expr {$y1 == $dy1 && $x1 <= $nx0}]
    } elseif {[regexp {^(rpt_|apb_|clk$|pclk$|rst_n$|presetn$)} $name]} {
      set side south
      set ok [expr {$y0 == $dy0 && $x0 >= $row_east && $x1 <= $corner_west}]
      lappend south [list $x0 $name]
    } else {
      error "$name belongs to no interface"
    }
    if {!$ok} {
      error "$name at ([um $x0] [um $y0]) is not on the $side edge of its span"
    }
    dict incr counts $side
  }
  set first [lindex [lsort -integer -index 0 $south] 0 1]
  if {$first ne "clk"} {
    error "$first is the west end of the south span, not clk"
  }
  format "estimate stream %d on the notch's inner edge, %d on the south edge east of the macro row with clk at its west end, scan %d on the north edge of the west part" \
    [dict get $counts notch] [dict get $counts south] [dict get $counts north]
}

# layers
item "routing layers" {
  if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
    error "signals routed on $min_routing_layer to $max_routing_layer"
  }
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set grid_layers_found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            dict set grid_layers_found [[$shape getTechLayer] getName] 1
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        error "[$net getName] is routed on [$layer getName]"
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $grid_layers_found $layer]} {
      error "no power grid on $layer"
    }
  }
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "no $net pin"
    }
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "M9"} {
          error "$net pin on [[$pin_box getTechLayer] getName]"
        }
      }
    }
  }
  format "signals on %s to %s, grid on %s, supply pins on M9" $min_routing_layer $max_routing_layer \
    [lsort [dict keys $grid_layers_found]]
}

# scan chains
item "scan chains" {
  if {$scan_chain_count != 32 || $scan_chain_max_length != 500} {
    error "settings give $scan_chain_count chains of $scan_chain_max_length"
  }
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] is a $master, not a scan flop"
    }
  }
  if {[dict size $scan_flops] == 0} {
    error "no scan flops"
  }
  set lengths {}
  set chain_domains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan_in\[$chain\] is missing"
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    while {1} {
      set loads [buffered_loads $net]
      set next [lsearch -all -inline -index 1 $loads SI]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $next] == 1} {
        set inst [[lindex $next 0 0] getInst]
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
          error "$name is reached twice"
        }
        dict set scan_flops $name 1
        set domain [source_port [$inst findITerm CLK]]
        if {[source_port [$inst findITerm SE]] ne "scan_en"} {
          error "$name has SE off scan_en"
        }
        if {$domain ni $domains} {
          lappend domains $domain
        }
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "chain $chain stops at $name"
        }
      } elseif {[llength $next] == 0 && $ports eq [list [list port "scan_out\[$chain\]"]]} {
        break
      } else {
        error "chain $chain forks or ends after $length flops ([llength $next] scan inputs, ports $ports)"
      }
    }
    if {$length == 0 || $length > $scan_chain_max_length} {
      error "chain $chain holds $length flops"
    }
    if {[llength $domains] != 1} {
      error "chain $chain mixes $domains"
    }
    lappend lengths $length
    lappend chain_domains [lindex $domains 0]
  }
  set missed [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$missed} {
    error "$missed scan flops are on no chain"
  }
  format "%d chains of %d to %d flops, %d flops in all, domains %s" $scan_chain_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [dict size $scan_flops] \
    [lsort -unique $chain_domains]
}

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
