source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Extraction drops the router's patches from the session, so it runs in a
# session of its own that writes no database.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $::env(SPEF_OUT)
write_spef $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)]} {
  error "extract: no parasitics were written"
}
puts "extract: [file size $::env(SPEF_OUT)] bytes in $::env(SPEF_OUT)"
