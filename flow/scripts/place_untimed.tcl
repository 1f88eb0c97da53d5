# Continuous integration only: global placement without timing-driven net
# weights. The stage script place.tcl runs unchanged after this file, with its
# checks of unconstrained endpoints and supplies; only the placer's -timing_driven
# flag is dropped, which roughly halves the stage's time. The main flow never
# sources this file (PLACE_PRE is empty there), so its placement keeps the
# timing-driven weights.
rename global_placement global_placement_timed
proc global_placement {args} {
  set kept [lsearch -all -inline -not -exact $args -timing_driven]
  puts "place_untimed: global_placement $kept"
  global_placement_timed {*}$kept
}
