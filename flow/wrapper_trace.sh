#!/bin/sh
# core-domain traces of both wrapper sets, and a planted same-address access
set -e
build=$1
bench=tb/fpga_models/wrapper_trace_tb.sv

for wrappers in behavioral fpga; do
  iverilog -g2012 -DTRACE_FILE=\"$build/$wrappers.icarus.trace\" -o $build/$wrappers.vvp \
    $bench rtl/wrappers/$wrappers/*.sv
  vvp -n $build/$wrappers.vvp > $build/$wrappers.icarus.log
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module wrapper_trace_tb \
    -DTRACE_FILE=\"$build/$wrappers.verilator.trace\" -Mdir $build/$wrappers.verilator \
    $bench rtl/wrappers/$wrappers/*.sv > $build/$wrappers.verilator.build.log
  $build/$wrappers.verilator/Vwrapper_trace_tb > $build/$wrappers.verilator.log
done

for simulator in icarus verilator; do
  test -s $build/behavioral.$simulator.trace
  if grep -q -i error $build/behavioral.$simulator.log $build/fpga.$simulator.log; then
    echo "wrapper trace: $simulator run reported an error"
    exit 1
  fi
  if ! cmp -s $build/behavioral.$simulator.trace $build/fpga.$simulator.trace; then
    echo "wrapper trace: $simulator traces differ"
    diff $build/behavioral.$simulator.trace $build/fpga.$simulator.trace | head -20
    exit 1
  fi
  echo "wrapper trace: $simulator traces identical, $(wc -l < $build/behavioral.$simulator.trace) cycles"
done

# the silicon model must flag a read and write of one address
iverilog -g2012 -DPLANT_COLLISION -DTRACE_FILE=\"$build/collision.trace\" -o $build/collision.vvp \
  $bench rtl/wrappers/behavioral/*.sv
vvp -n $build/collision.vvp > $build/collision.icarus.log
grep -q "ERROR.*read and write of address" $build/collision.icarus.log
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module wrapper_trace_tb \
  -DPLANT_COLLISION -DTRACE_FILE=\"$build/collision.trace\" -Mdir $build/collision.verilator \
  $bench rtl/wrappers/behavioral/*.sv > $build/collision.verilator.build.log
if $build/collision.verilator/Vwrapper_trace_tb > $build/collision.verilator.log 2>&1; then
  echo "wrapper trace: planted collision not reported by Verilator"
  exit 1
fi
grep -q "read and write of address" $build/collision.verilator.log
echo "wrapper trace: planted collision reported by both simulators"
