source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set route_args [list -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# The kit's technology LEF states no antenna rules and its cells no gate or
# diffusion areas, so there is nothing to repair; the check runs all the same
# and its report is kept.
check_antennas -report_file $reports/9_antennas.rpt

set violations 0
if {[file exists $reports/9_route_drc.rpt]} {
  set channel [open $reports/9_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "detail_route: $violations violations left"

estimate_parasitics -global_routing
report_stage 9_detail_route
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/9_detail_route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/9_detail_route_hold.rpt
