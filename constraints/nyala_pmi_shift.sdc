# clocks
# the tester drives both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en is 1 while shifting, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port groups
# the pclk chain is the last one, so its scan ports are timed on pclk
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 31} {incr i} {
    lappend core_scan_in "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}
set core_in [get_ports [concat ce_tdata* ce_tvalid ce_tlast rpt_tready rst_n scan_en $core_scan_in]]
set core_out [get_ports [concat ce_tready rpt_tdata* rpt_tvalid rpt_tlast $core_scan_out]]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[31]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[31]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# core ports
set_input_delay {*}$core_clock -max 3000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 3000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# apb ports
set_input_delay {*}$apb_clock -max 3000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 3000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# crossings
# No chain mixes the two domains, so a path between them only reaches a D pin
# that the scan mux deselects. It keeps the functional mode's bound of one clk
# period, since the two ends of the crossing are the same flops.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
# as above, for the return direction
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
# presetn also enters a clk synchronizer, and the 3000 ps that shift allows
# outside the block would leave none of that bound; the crossing keeps 1000 ps
# inside the block
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk] 4000
# the tester clocks are unrelated, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# same for the return direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
