set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# the TopMetal1 straps are the block's supply pins and feed the Metal1 rails through via stacks.
# Metal5 straps would run parallel to the rails with no via between them, so the cell area has none.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# the SRAM supply pins are upright Metal4 bars, and most VDD! bars reach only 38.83 um (47.05 um on the
# two-port macro) in from the pin edge. A VDD strap every 30.24 um lands at least one 2 um strap fully on
# every such bar, whichever way up the macro is placed.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer TopMetal1]
