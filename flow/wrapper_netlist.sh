#!/bin/sh
# fpga wrappers against their own synthesized netlist
set -e
build=$1
bench=tb/fpga_models/wrapper_netlist_tb.sv
library=$(yosys-config --datdir)/lattice

yosys -q -l $build/synth.log -p "read_slang rtl/wrappers/fpga/*.sv $bench --top wrapper_netlist_top; \
  synth_ecp5 -nowidelut -top wrapper_netlist_top; tee -q -o $build/utilization.txt stat; \
  rename wrapper_netlist_top wrapper_netlist_gates; write_verilog -noattr $build/netlist.v"

# The installed cell library declares DP16KD as a black box, so that one
# module is dropped and the model in tb/fpga_models takes its place.
python3 - $library/cells_sim_ecp5.v $build/cells_sim.v <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
start = text.index("(* blackbox *)\nmodule DP16KD(")
end = text.index("endmodule", start) + len("endmodule")
open(sys.argv[2], "w").write(text[:start] + text[end:])
SCRIPT

iverilog -g2012 -s wrapper_netlist_tb -o $build/rtl.vvp $bench rtl/wrappers/fpga/*.sv
vvp -n $build/rtl.vvp | grep -v finish > $build/rtl.trace
iverilog -g2012 -s wrapper_netlist_tb -DNETLIST -DNO_INCLUDES -I $library -o $build/netlist.vvp \
  $bench $build/netlist.v tb/fpga_models/DP16KD.sv $build/cells_sim.v
vvp -n $build/netlist.vvp | grep -v finish > $build/netlist.trace

grep -q "DP16KD" $build/utilization.txt
python3 flow/trace_compare.py $build/rtl.trace $build/netlist.trace --minimum 10000
