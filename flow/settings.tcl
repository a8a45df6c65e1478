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
set cell_fast_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_gds $platform/gds/sg13g2_stdcell.gds
set klayout_tech $platform/sg13g2.lyt

# the kit characterizes the SRAMs' fast views at -55 C only, which is the pessimistic side for hold.
set sram_lefs {}
set sram_libs {}
set sram_fast_libs {}
set sram_gds {}
foreach master $sram_masters {
    set folder $platform
    if {![file exists $folder/lef/$master.lef]} { set folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram }
    lappend sram_lefs $folder/lef/$master.lef
    lappend sram_libs $folder/lib/${master}_slow_1p08V_125C.lib
    lappend sram_fast_libs $folder/lib/${master}_fast_1p32V_m55C.lib
    lappend sram_gds $folder/gds/$master.gds
}

# floorplan
# the outline was derived once from the frozen RTL's netlist at the specification's 62% and 1.5:1
# (Design plan, section Floorplan) and is fixed here, so that a new synthesis moves no row or pin. The
# margin of 40.32 um at the sides carries wires past the ends of the macro rows as well as the pins.
set target_utilization 0.62
set aspect_ratio 1.5
set die_area {0 0 2601.12 1734.18}
set core_area {40.32 26.46 2560.80 1704.78}
set site_width 0.48
set row_height 3.78

# macros
set macro_halo_x 10.0
set macro_halo_y 20.0
set min_channel 40.0
# the east channel of each row carries the descriptor port's wires and the header queue's, and is
# widened to match the crossings that global routing counted there
set microcode_channel_weights {1.0 1.0 1.3}
set payload_channel_weights {1.0 1.7}
set min_row_piece 60.0
set south_band_share 0.13
set north_band_share 0.10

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

# placement
set place_density 0.72
set dont_use_cells {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}

# spare cells
# groups for metal-only changes, derived in the Design plan, section Spare cells. Each group is one row
# of cells named spare_<group>_<role>, with its inputs on its own two tie cells and its outputs open.
set spare_prefix spare_
set spare_groups 153
set spare_cells {
    tie_high sg13g2_tiehi
    tie_low sg13g2_tielo
    register sg13g2_dfrbp_1
    and_or sg13g2_a22oi_1
    mux sg13g2_mux2_1
    nand sg13g2_nand2_1
    nor sg13g2_nor2_1
    inverter sg13g2_inv_2
    buffer sg13g2_buf_4
}
set spare_high_pins {register/RESET_B and_or/A1 and_or/A2 and_or/B1 and_or/B2 nand/A nand/B inverter/A}
set spare_area_share 0.01
set spare_control_width 8
set spare_reach 300.0
set spare_group_extent 50.0

# repair
# slew and load are repaired with a fifth of each limit in hand, because the routed wires of nets that
# cross the macro rows come out longer than their estimates.
set slew_margin 20
set cap_margin 20

# clock tree
# the kit's Liberty limits every pin to a fanout of 8, clock pins too, so no leaf cluster is larger.
set clock_cluster_size 8
# a cluster wider than this left sinks 400 um from their leaf buffer (run lanes_r7)
set clock_cluster_diameter 60.0
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_slew 0.30
set clock_max_skew 0.15
set clock_useful_skew 0.0
# a clock sink farther than this from its leaf buffer moves to a nearer leaf of its tree
set leaf_reach 80.0

# sign-off fixes on the routed layout
# clock sinks that take a buffer of their own and nets routed again whole, for a fault that sign-off
# finds on one layout alone. The layout has none.
set eco_leaf_sinks {}
set eco_leaf_buffer sg13g2_buf_4
set eco_reroute_nets {}
set trunk_layers Metal4:Metal5
set trunk_width 0.40
set trunk_spacing 0.42
# a trunk piece off Metal4 and Metal5 or under the rule's width is pin access within this reach of a
# pin, as far as a via stack and its landing go
set trunk_pin_reach 5.0
set source_reach 300.0
set source_buffer sg13g2_buf_8
set repeater_reach 600.0
set branch_feed_buffer sg13g2_buf_8
set hold_margin 0.15
set axi_delay_buffer sg13g2_buf_4

# routing
# signals stay on Metal2 to Metal5, below the specification's top of Metal5, and Metal1 is left to the
# cells' pins and rails. Clock nets that reach no register take Metal4 and Metal5.
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set extraction_rules $platform/rcx_patterns.rules
set extraction_spread {slow 1.12 fast 0.88}

# clock balance on the routed wires
# the delays are those of each cell at the slow corner in a chain, as placed in run spares_r2
set balance_cells {sg13g2_buf_1 0.105 sg13g2_buf_2 0.112 sg13g2_buf_4 0.120}
set balance_reach 4.0
set balance_slots 2
set balance_slot_cell sg13g2_fill_8
# A group may come later by the setup slack of the paths that its registers launch, less this margin,
# which is that of the repair on the routed wires. At 0.15 ns engine 0's group, with 0.162 ns of launch
# slack, took no chain and stayed 0.1 ns ahead of every other group, which set the skew (run lanes_f3).
# At 0.10 ns the host's configuration group, with 0.115 ns, stayed 0.07 ns ahead of the ungated
# registers and the skew was 0.444 ns (run lanes_n1). The final stage's repair keeps the setup that a
# margin of 0.03 ns leaves, +0.184 ns at sign-off (run tree_w2).
set balance_setup_margin 0.03
# the ungated registers are held within this window below the latest of them, and a delayed branch's
# earliest register is aimed this far inside it
set balance_tree_window 0.30
set balance_tree_aim 0.03

# repair on the routed wires
# the last repair reads each corner's capacitance as sign-off does. Within 0.5 ns of failing, the flow
# still read up to 0.078 ns more setup slack than sign-off, and 0.039 ns more hold slack (run route_q),
# from the timers' own delay calculation, and the margins cover that.
set routed_setup_margin 0.10
set routed_hold_margin 0.05

# decoupling
# the capacitance of each decap cell between its supplies in pF, from scripts/decap_capacitance.sh at the
# typical corner. The target is derived in the Design plan, section Power grid.
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 1000.0
set decap_clock_reach 10.0
set decap_register_bin 50.0

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
