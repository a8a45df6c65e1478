# inputs from the environment: CHECK_OUT, the folder for the layout and work files
source flow/settings.tcl
source scripts/corner_views.tcl
set work [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/route_bad"}]
file mkdir $work

# netlist
# two microcode SRAMs and a short register path between din and dout. The SRAMs' inputs are tied off,
# as the wrapper ties their BIST pins, so that the timer holds them constant.
set sram [lindex $sram_masters 0]
set netlist [open $work/route_bad.v w]
puts $netlist "module route_bad (clk_core, din, dout, spare);"
puts $netlist " input clk_core;"
puts $netlist " input din;"
puts $netlist " output dout;"
puts $netlist " output spare;"
puts $netlist " wire high;"
puts $netlist " wire low;"
puts $netlist " wire first_q;"
puts $netlist " wire middle;"
puts $netlist " wire last_d;"
puts $netlist " sg13g2_tiehi tie_high (.L_HI(high));"
puts $netlist " sg13g2_tielo tie_low (.L_LO(low));"
puts $netlist " sg13g2_dfrbpq_1 flop_first (.CLK(clk_core), .D(din), .RESET_B(high), .Q(first_q));"
puts $netlist " sg13g2_buf_1 stage_buffer (.A(first_q), .X(middle));"
puts $netlist " sg13g2_inv_1 stage_inverter (.A(middle), .Y(last_d));"
puts $netlist " sg13g2_dfrbpq_1 flop_last (.CLK(clk_core), .D(last_d), .RESET_B(high), .Q(dout));"
puts $netlist " sg13g2_buf_1 spare_buffer (.A(first_q), .X(spare));"
set ties {}
foreach {bus width} {A_ADDR 8 A_DIN 48 A_BM 48 A_BIST_ADDR 8 A_BIST_DIN 48 A_BIST_BM 48} {
    lappend ties ".$bus\({[join [lrepeat $width low] ,]})"
}
foreach pin {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_CLK} {
    lappend ties ".$pin\(low)"
}
foreach name {sram_first sram_second} {
    puts $netlist " $sram $name (.A_CLK(clk_core), .A_DLY(high), [join $ties {, }]);"
}
puts $netlist "endmodule"
close $netlist

read_block_lefs
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $work/route_bad.v
link_design route_bad
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
source $platform/setRC.tcl

# floorplan
# the SRAMs face each other across a band of rows, pins inward. The core reaches 113 um east of their
# halos, so the rows beside them are kept and the core keeps its outline.
initialize_floorplan -site CoreSite -die_area {0 0 800 400} -core_area {40.32 18.9 759.84 381.78}
make_tracks
place_macro -macro_name sram_first -location {40.32 30.24} -orientation MX -exact
place_macro -macro_name sram_second -location {40.32 250.32} -orientation R0 -exact
foreach name {sram_first sram_second} {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_piece
place_pins -hor_layers Metal3 -ver_layers Metal2

# supply grid
source flow/supply.tcl
global_connect
source flow/grid.tcl
pdngen

# placement and routing
global_placement -density 0.5
detailed_placement
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $work/drc.rpt
filler_placement $fill_cells
global_connect

# planted faults
set block [ord::get_db_block]
proc dbu {microns} { ord::microns_to_dbu $microns }

# the wires of net middle are removed, so it is unrouted
odb::dbWire_destroy [[$block findNet middle] getWire]

# spare_buffer moves 10.5 sites to the east after routing, off the site grid, so the wires of its two
# nets end short of its pins
set moved [$block findInst spare_buffer]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [dbu 5.04]}] $y

# sram_second moves onto sram_first, turned to R180 and 0.002 um off the manufacturing grid
set first [$block findInst sram_first]
set second [$block findInst sram_second]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setOrient R180
$second setLocation [expr {$x + [dbu 50.002]}] [expr {$y + [dbu 50]}]

# VDDARRAY! of sram_first is taken off VDD
[$first findITerm VDDARRAY!] disconnect

# a VDD strap piece on TopMetal1 that touches nothing of the grid
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] [dbu 780] [dbu 10] [dbu 784] [dbu 14] STRIPE

write_def $work/layout.def
