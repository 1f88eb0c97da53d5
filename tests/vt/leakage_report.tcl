# usage: STAGE_INPUT=db.odb [SPEF=parasitics.spef] FUNC_SDC=constraints/nyala_pmi_func.sdc [REPORT=out.rpt]
#        openroad -no_init -exit tests/vt/leakage_report.tcl
# Standard cells are counted as check_vt.tcl counts them. Without SPEF the
# parasitics are estimated from placement.

source [file join [file dirname [info script]] ../../flow/scripts/settings.tcl]

# typical corner of every flavour; the SRAMs have one view
foreach lib $slow_lib_files {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# parasitics, constraints and activity, the same for every database
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(FUNC_SDC)
set_power_activity -input -activity 0.1 -duty 0.5

# cells by flavour
set groups {L R SL}
foreach group [concat $groups macro other] {
  set cells($group) 0
  set area($group) 0.0
  set leakage($group) 0.0
}
set unknown {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master isPad] || [regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name]} {
    set group other
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> group]} {
  } else {
    lappend unknown $name
    continue
  }
  incr cells($group)
  set area($group) [expr {$area($group) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set leakage($group) [expr {$leakage($group) + [lindex $power 2]}]
}
if {[llength $unknown]} {
  puts "leakage: FAIL [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  exit 1
}

set total_cells 0
set total_area 0.0
set total_leakage 0.0
foreach group $groups {
  incr total_cells $cells($group)
  set total_area [expr {$total_area + $area($group)}]
  set total_leakage [expr {$total_leakage + $leakage($group)}]
}
if {$total_cells == 0 || $total_leakage <= 0.0 || $leakage(macro) <= 0.0} {
  puts "leakage: FAIL no standard cells, or no leakage from the typical Liberty"
  exit 1
}

set lines {}
lappend lines "leakage at TT of [file tail $::env(STAGE_INPUT)], parasitics [expr {[info exists ::env(SPEF)] ? [file tail $::env(SPEF)] : {estimated from placement}}]"
lappend lines [format "%-14s %8s %7s %10s %7s %12s %7s" flavour cells % "area um2" % "leakage uW" %]
foreach group $groups label {LVT RVT SLVT} {
  lappend lines [format "%-14s %8d %7.1f %10.1f %7.1f %12.3f %7.1f" $label $cells($group) \
    [expr {100.0 * $cells($group) / $total_cells}] $area($group) [expr {100.0 * $area($group) / $total_area}] \
    [expr {1e6 * $leakage($group)}] [expr {100.0 * $leakage($group) / $total_leakage}]]
}
lappend lines [format "%-14s %8d %7s %10.1f %7s %12.3f" "standard cells" $total_cells "" $total_area "" [expr {1e6 * $total_leakage}]]
lappend lines [format "%-14s %8d %7s %10.1f %7s %12.3f" macros $cells(macro) "" $area(macro) "" [expr {1e6 * $leakage(macro)}]]
lappend lines [format "%-14s %8d %7s %10.1f" "fill and taps" $cells(other) "" $area(other)]
lappend lines [format "leakage: standard cells %.3f uW, macros %.3f uW" [expr {1e6 * $total_leakage}] [expr {1e6 * $leakage(macro)}]]

puts [join $lines "\n"]
if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel [join $lines "\n"]
  close $channel
}
