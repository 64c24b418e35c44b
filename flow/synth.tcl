yosys -import

set top $::env(FPGA_TOP)
set sources $::env(FPGA_SOURCES)
set output $::env(FPGA_OUTPUT)

# read
# The hierarchy is kept through elaboration and flattened here, so every flop
# carries the instance path it came from in its scopename attribute. The
# floorplan and the crossing check select cells by that path, which survives
# the renaming of cells after their nets in synthesis.
set cell_library [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v
read_slang --keep-hierarchy {*}$sources $cell_library --top $top
hierarchy -top $top
flatten -scopename

# synthesize
# Tristate enables are inverted into the pad cells here, so an enable flop
# that holds the inverted sense reaches the I/O register with no LUT between.
set options [list -nowidelut -top $top]
if {$::env(FPGA_CONTEXT) eq "top"} {
  lappend options -iopad
}

# ABC's &mfs step aborts on some netlists (an assertion in Abc_LitIsCompl),
# and abc9 then only warns. The make rule looks for that warning and runs
# again with FPGA_ABC_NOMFS set, which maps the LUTs with the default script
# less &mfs.
if {[info exists ::env(FPGA_ABC_NOMFS)]} {
  synth_ecp5 {*}$options -run :map_luts
  check -latchonly -assert
  techmap -map +/lattice/latches_map.v
  abc9 -maxlut 4 -W 300 -script "+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v;&ps"
  clean
  synth_ecp5 {*}$options -run map_cells:
} else {
  synth_ecp5 {*}$options
}

# write
write_json $output/netlist.json
tee -q -o $output/utilization.txt stat
