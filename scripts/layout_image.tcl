source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells by unit, SRAMs and the clock trunk layers
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Instances/names" visible false
# the database keeps the escapes of the flat names, so one character stands for each of them
set groups {
    0 gen_engine??0??.*
    1 gen_engine??1??.*
    2 gen_engine??2??.*
    3 gen_engine??3??.*
    4 u_payload.*
    5 u_queue.*
    6 u_host.*
    7 u_*crossbar.*
}
foreach {color pattern} $groups {
    select -type Inst -name $pattern -highlight $color
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
