# DESIGN
set design ste
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ste"}]
set report_dir $build_dir/reports
set sdc_file constraints/ste_func.sdc

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set site_width 0.054

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_name fakeram_256x64
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

# LIBRARIES
set corners {SS FF}
set vts {LVT RVT SLVT}
foreach corner $corners {
    set libs($corner) {}
    foreach vt $vts {
        lappend libs($corner) \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# DFFHQx4 has no scan twin, and SLVT is kept for timing repair after the clock tree.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_SL}

# FLOORPLAN
set utilization 0.53
set aspect_ratio 2.0
set die_margin 2.16                  ;# pin and pin buffer space outside the core
set height_step 0.54                 ;# two rows, so the rails stay in step and the width stays on the site grid
set macro_grid_step 2.16             ;# rows of 0.27 and M4 tracks of 0.048 both fit
set macro_halo 2.0
set pair_channel 10.0                ;# facing pins of one ping-pong pair
set centre_gap 14.0                  ;# pass-through register
set fence_margin 2.0                 ;# buffer room on each side of the pass-through fence

# PINS
set bus_pin_layer M6                 ;# west and east, where the bus crosses the search row
set edge_pin_layer M5                ;# north and south

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# PLACEMENT
set place_density 0.60
set cell_padding 1                   ;# sites each side in global placement

# POWER
set power_net VDD
set ground_net VSS
