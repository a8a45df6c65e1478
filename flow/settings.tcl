# views
# the layout takes the cell views of the open flow's IHP platform, as sign-off does, because the kit's own
# technology LEF names the TopVia1 rule otherwise and sign-off can't read a grid built with it.
# an SRAM view comes from the platform where it has one, else from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    set folder $platform
    if {![file exists $folder/lef/$master.lef]} { set folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram }
    lappend sram_lefs $folder/lef/$master.lef
    lappend sram_libs $folder/lib/${master}_slow_1p08V_125C.lib
}

# floorplan
set target_utilization 0.62
set aspect_ratio 1.5
set core_margin_x 10.08
set core_margin_y 11.34
set site_width 0.48
set row_height 3.78

# macros
set macro_halo_x 10.0
set macro_halo_y 20.0
set min_channel 40.0
set routing_channel 40.0
set south_band_share [expr {300.0 / 1915.0}]

# pins
set pin_layer Metal2
set north_pin_pitch 4.8
set corner_clearance 20.0

# power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.0
set strap_pitch 30.24
set top_strap_width 4.0
set top_strap_pitch 75.6

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5

# placement
set place_density 0.72
set dont_use_cells {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}

# scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
