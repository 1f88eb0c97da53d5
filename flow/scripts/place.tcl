source [file join [file dirname [info script]] timing.tcl]
# scan inputs stay open until the chains are stitched
check_endpoints {/SI$}

global_placement -timing_driven -density $place_density

# a tie cell for each load
# Synthesis gives a unit one tie cell for all its constant inputs; in the
# first routed run one TIELOx1 drove 52 register inputs at 1.1 ns of slew.
# The new cells go beside their loads, so this waits for global placement.
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$tie_cell] 0]
  if {$lib_cell eq ""} {
    error "no library holds $tie_cell"
  }
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0.5 $library/$tie_cell/$tie_port
}
global_connect

estimate_parasitics -placement
repair_electrical
check_supplies

report_design_area
report_worst_slack -max
report_tns
