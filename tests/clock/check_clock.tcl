# usage: STAGE_INPUT=db.odb [SPEF=file] [CORNER=SS|TT|FF] [MODE=func|shift]
#        openroad -no_init -exit tests/clock/check_clock.tcl
# Insertion is the latest register arrival with the late derate, skew that
# less the earliest with the early derate, as report_clock_latency gives them.

source flow/scripts/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  puts "clock: FAIL: corner $corner or mode $mode unknown"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
# the kit's standard-cell Liberty of the corner; the SRAMs have one view
foreach lib $slow_lib_files {
  if {[string match *_SS_* [file tail $lib]]} {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {![file exists $lib]} {
      puts "clock: FAIL: no Liberty $lib"
      exit 1
    }
  }
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
read_sdc constraints/nyala_pmi_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# limits of the specification, section Clock tree, in ps, held at every
# corner and in both modes
set limits {clk {450 100} pclk {450 100}}

set failed 0
foreach {clock limit} $limits {
  lassign $limit insertion_max skew_max
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -digits 1
  set report [sta::redirect_string_end]
  set latency {}
  set skew {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high] && $latency eq {}} {
      set latency [list $low $high]
    }
    if {[regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> value] && $skew eq {}} {
      set skew $value
    }
  }
  if {$latency eq {} || $skew eq {}} {
    puts "clock: FAIL $clock: no latency or skew in the report"
    puts $report
    set failed 1
    continue
  }
  lassign $latency low high
  set verdict PASS
  if {$high > $insertion_max || $skew > $skew_max} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock: %s %s %s %s insertion %.1f to %.1f ps (limit %d), skew %.1f ps (limit %d)" \
    $verdict $mode $corner $clock $low $high $insertion_max $skew $skew_max]
}
if {$failed} {
  exit 1
}
puts "clock: PASS"
