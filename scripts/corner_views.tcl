# the views of the cells and SRAMs: every LEF, and the Liberty of a corner

# the technology, cell and SRAM LEFs, in the order that the flow reads them
proc read_block_lefs {} {
    global tech_lef cell_lef sram_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
}

# the cell and SRAM Liberty of a corner. The kit has the SRAMs' fast views at -55 C only, so the fast
# corner takes those.
proc corner_libs {corner} {
    global cell_lib sram_libs
    set slow slow_1p08V_125C
    if {[string first $slow $cell_lib] < 0} { error "the cell Liberty $cell_lib is not of the corner $slow" }
    set libs [list [string map [list $slow $corner] $cell_lib]]
    foreach lib $sram_libs {
        set sram_corner [expr {$corner eq "fast_1p32V_m40C" ? "fast_1p32V_m55C" : $corner}]
        lappend libs [string map [list $slow $sram_corner] $lib]
    }
    foreach lib $libs {
        if {![file readable $lib]} { error "the Liberty $lib is missing" }
    }
    return $libs
}

# the LEFs, the Liberty of a corner and a layout
proc read_corner_layout {corner def} {
    read_block_lefs
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_def $def
}
