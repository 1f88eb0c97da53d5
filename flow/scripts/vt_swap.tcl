# Procedures shared by the in-place threshold-voltage swaps after routing:
# the hold stage after the ECO and the leakage ECO. Both swap a cell for its
# twin of another flavour, which keeps every footprint, so no net is routed
# again.

# setup with scan_en at 0, hold with it free; worst slack at each corner
proc timing_figures {} {
  set figures [dict create]
  set_case_analysis 0 [get_ports scan_en]
  foreach scene $::backend_corners {
    dict set figures $scene [list [sta::worst_slack_scene [sta::find_scene $scene] max]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach scene $::backend_corners {
    dict lappend figures $scene [sta::worst_slack_scene [sta::find_scene $scene] min]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $figures
}

proc format_figures {figures} {
  set text {}
  dict for {scene pair} $figures {
    lappend text [format "%s setup %.1f hold %.1f ps" $scene [expr {1e12 * [lindex $pair 0]}] [expr {1e12 * [lindex $pair 1]}]]
  }
  return [join $text ", "]
}

# Size, pins and obstructions of a master, the implant layers taken as one,
# so that a swap never needs new wires.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list obs [regsub {^(SL|L|R)VT} [[$box getTechLayer] getName] VT] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# The twin one flavour higher (LVT to RVT, SLVT to LVT) of a master, or NULL
# where there is none or its footprint differs; remembered by master name.
set ::vt_twins [dict create]
proc slower_twin {master} {
  set name [$master getName]
  if {![dict exists $::vt_twins $name]} {
    set twin NULL
    if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavour]
        && ![regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name]} {
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "L" ? "R" : "L"}]]
      if {$twin ne "NULL" && [footprint $twin] ne [footprint $master]} {
        puts "vt_swap: [$twin getName] differs from $name in footprint, left out"
        set twin NULL
      }
    }
    dict set ::vt_twins $name $twin
  }
  return [dict get $::vt_twins $name]
}

# a cell with an output in a clock network
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# worst slack over the pins of a cell, in seconds like every figure here
proc cell_slack {inst side} {
  set worst 1.0
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && [sta::time_ui_sta $value] < $worst} {
      set worst [sta::time_ui_sta $value]
    }
  }
  return $worst
}
