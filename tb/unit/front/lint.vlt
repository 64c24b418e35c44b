`verilator_config
// the package serves every unit; a unit alone uses few of its constants
lint_off -rule UNUSEDPARAM -file "*/npu_pkg.sv"
