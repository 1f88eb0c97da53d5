source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# port pins on the routing grid
# The floorplan spreads the estimate pins evenly along the notch, most of them
# off the M4 tracks, and the router cannot reach a pin whose centre no track
# crosses (DRT-0206 on ce_tdata[18] after the first pass). Each pin shape is
# moved across its layer's direction onto the nearest track.
set moved_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [[$block findTrackGrid $layer] getGridPatternY 0] y_origin y_count y_step
      lassign [[$block findTrackGrid $layer] getGridPatternX 0] x_origin x_count x_step
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set dx 0
      set dy 0
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {($y0 + $y1) / 2}]
        set dy [expr {$y_origin + round(double($centre - $y_origin) / $y_step) * $y_step - $centre}]
      } else {
        set centre [expr {($x0 + $x1) / 2}]
        set dx [expr {$x_origin + round(double($centre - $x_origin) / $x_step) * $x_step - $centre}]
      }
      if {$dx == 0 && $dy == 0} continue
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
      incr moved_pins
    }
  }
}
puts "detail_route: $moved_pins port pins moved onto their tracks"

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
