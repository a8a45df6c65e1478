set out $::env(MUTANT_OUT)
set module $::env(MUTANT_MODULE)
set engines $::env(ENGINES)

set extra_files $::env(MUTANT_FILES)
set models $::env(MUTANT_MODELS)

# The kit's SRAM models are read first, in their functional form without timing checks, because the
# SystemVerilog reader keeps a cell-defined module as an empty box.
proc read_sources {file} {
  global module engines extra_files models
  yosys design -reset
  if {$models ne ""} {
    yosys read_verilog -D FUNCTIONAL {*}$models
  }
  yosys read_slang --top $module -G ENGINES=$engines --ignore-assertions {*}$extra_files $file scripts/prove_mutant_clock_gate.sv
  yosys hierarchy -top $module
  yosys proc
}

proc read_module {file} {
  read_sources $file
  finish_module
}

proc finish_module {} {
  yosys flatten
  # the open gate leaves scan_en unread
  yosys delete -input w:scan_en
  yosys opt_expr -mux_undef -mux_bool
  yosys opt_clean
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
}

# the mutant as the netlist gives it: one bit of a constant at one pin of one cell inverted, or one pin
# tied to a constant
# An SRAM instance is changed before it is flattened, at its own pin.
set cell_type $::env(MUTANT_CELL_TYPE)
set cell_width $::env(MUTANT_CELL_WIDTH)
if {$cell_width eq ""} {
  read_sources $::env(MUTANT_ORIGINAL)
  set selection "t:$cell_type"
} else {
  read_module $::env(MUTANT_ORIGINAL)
  yosys wreduce
  yosys opt_clean
  set selection "t:\\$cell_type r:WIDTH=$cell_width %i"
}
# the source place is matched at the end of the path, so that an ECO's patched copy of the RTL serves
append selection " a:src=*$::env(MUTANT_CELL_SRC) a:src=*$::env(MUTANT_CELL_SRC)|* %u %i"
yosys tee -q -o $out/cells.txt select -list {*}$selection
set handle [open $out/cells.txt]
set cells [string trim [read $handle]]
close $handle
if {[llength [split $cells "\n"]] != 1 || $cells eq ""} {
  puts "FAIL mutant_proof: the cell selection matches [llength [split $cells "\n"]] cells: $cells"
  exit 1
}
set cell [lindex [split $cells /] 1]
yosys cd [lindex [split $cells /] 0]
yosys tee -q -o $out/cell.txt dump c:$cell
set handle [open $out/cell.txt]
set dump [read $handle]
close $handle
set port $::env(MUTANT_PORT)
if {$::env(MUTANT_STUCK) ne ""} {
  # a signal stuck at a value: the pin tied to that constant
  if {![regexp "connect \\\\$port (\[^\n\]+)\n" $dump -> driver]} {
    puts "FAIL mutant_proof: pin $port of $cell is not connected"
    exit 1
  }
  puts "netlist change: $cell pin $port from $driver to $::env(MUTANT_STUCK)"
  yosys connect -port $cell $port $::env(MUTANT_STUCK)
} else {
  if {![regexp "connect \\\\$port (\[0-9\]+)'(\[01\]+)\n" $dump -> width bits]} {
    puts "FAIL mutant_proof: pin $port of $cell is not a constant"
    exit 1
  }
  set index [expr {$width - 1 - $::env(MUTANT_BIT)}]
  set flipped [string replace $bits $index $index [expr {1 - [string index $bits $index]}]]
  puts "netlist change: $cell pin $port from $width'b$bits to $width'b$flipped"
  yosys connect -port $cell $port $width'b$flipped
}
yosys cd ..
if {$cell_width eq ""} {
  finish_module
  yosys wreduce
  yosys opt_clean
}
yosys rename $module netlist_mutant
yosys design -stash netlist

read_module $::env(MUTANT_SOURCE)
yosys wreduce
yosys opt_clean
yosys rename $module source_mutant
yosys design -stash source

# every register and named signal paired, so equal states stay equal
yosys design -reset
yosys design -copy-from netlist -as netlist_mutant netlist_mutant
yosys design -copy-from source -as source_mutant source_mutant
yosys equiv_make netlist_mutant source_mutant equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys tee -q -o $out/equiv_status.txt equiv_status
set handle [open $out/equiv_status.txt]
set status [read $handle]
close $handle
if {![string match "*Equivalence successfully proven!*" $status]} {
  puts "FAIL mutant_proof: the source change differs from the netlist change"
  exit 1
}
puts "source change matches the netlist change"

# both modules as AIGER, every register starting at 0
foreach {name file} [list original $::env(MUTANT_ORIGINAL) mutant $::env(MUTANT_SOURCE)] {
  read_module $file
  yosys async2sync
  yosys dffunmap
  yosys techmap
  yosys opt -fast -nodffe -nosdff
  yosys dffunmap
  yosys setundef -zero
  yosys aigmap
  yosys tee -q -o $out/$name.stat stat
  yosys write_aiger -zinit -map $out/$name.map $out/$name.aig
}
