source flow/settings.tcl
set_thread_count $threads

# libraries, macros last
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# every register is mapped to a plain flop, since scan twins are swapped in by the layout flow.
set_dont_use {
    sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*
}

# registers stay one to one with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates come only from the clock gate wrapper, which instantiates its cell
set_clock_gating -off
