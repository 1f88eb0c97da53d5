# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_256x32.lef]

# slow corner, every Vt: LVT is the base, RVT holds the clock gates
set lib_dir $platform_dir/lib/NLDM
set slow_lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend slow_lib_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_lib_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

set design nyala_pmi
set thread_count 8

# floorplan
set site asap7sc7p5t
set row_height 0.27
set target_utilization 0.52
# frozen outline: core H of 158.76 um, die 318.60 x 159.84 um
set outline_height 158.76
set notch_width_fraction 0.4
set notch_height_fraction 0.5
set core_margin 0.54
set macro_grid 0.432
set macro_track_pitch 0.048
set macro_halo 2.0
set channel_width 25.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# macro row from the west edge, then the power SRAM in the south-east corner
set ram_256x128 fakeram_256x128
set ram_256x32 fakeram7_256x32
set macro_row {
  {u_ce_ram0 MY flush}
  {u_ce_ram1 R0 channel}
  {u_ce_ram2 MY flush}
  {u_ce_ram3 R0 channel}
  {u_proj_ram MY flush}
}
set corner_macro {u_power_ram R0}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_margin 2.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# power grid
set grid_layers {M1 M2 M5 M6 M7 M8 M9}

# placement
set place_density 0.60
set slow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL *_ASAP7_75t_R}

# scan
set scan_chain_count 32
set scan_chain_max_length 500

set_thread_count $thread_count
