VERILATOR_LINT = verilator --lint-only -Wall --timing -Wno-DECLFILENAME

.PHONY: lint lint-behavioral unit-test test full

lint:
	$(VERILATOR_LINT) --top-module npu_subsystem $(RTL_PACKAGE) $(RTL_UNITS) $(sort $(wildcard rtl/wrappers/fpga/*.sv))
	$(VERILATOR_LINT) --top-module npu_subsystem $(RTL_PACKAGE) $(RTL_UNITS) $(sort $(wildcard rtl/wrappers/behavioral/*.sv))

unit-test: front-test back-test memory-test host-test control-test

test: lint model-test model-cases-check unit-test tb-test fpga-synth fpga-pack

full: test tb-test-behavioral tb-compare tb-icarus tb-target fpga-seeds
