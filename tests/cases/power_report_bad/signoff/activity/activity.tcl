set "::so::activity(clk_axi)" {1.28008e+08 0.5}
set "::so::activity(clk_core)" {2.56016e+08 0.5}
set "::so::activity(gen_engine\[2\].u_engine.crc_steps\[37\]\$_SDFF_PP0_.CLK)" {1.93599e+08 0.378099}
set "::so::activity(gen_engine\[2\].u_engine.crc_steps\[37\]\$_SDFF_PP0_.Q)" {9826.38 0.823482}
set "::so::activity(u_host.u_registers.lane_map\[0\]\$_SDFFE_PP0P_.CLK)" {2.56016e+08 0.5}
set "::so::activity(u_host.u_registers.lane_map\[0\]\$_SDFFE_PP0P_.Q)" {0 0}
set "::so::activity(u_host.u_registers.lane_map\[1\]\$_SDFFE_PP0P_.CLK)" {2.56016e+08 0.5}
set "::so::activity(u_host.u_registers.lane_map\[1\]\$_SDFFE_PP0P_.Q)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
