add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, core straps and the block grid with its pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 straps carry M8 down to M6. A via stack from M5 straight to M8 left M6
# pads as tall as the M8 strap is wide, over M6's maximum width.
# V6 and V7 need 45 nm between cuts and V8 57 nm, wider than the generated arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4 under the M5 straps
define_pdn_grid -name sram -macro -cells [list $ram_256x128 $ram_256x32] \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
