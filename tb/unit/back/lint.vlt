`verilator_config
lint_off -rule UNUSEDPARAM -file "*/npu_pkg.sv"
