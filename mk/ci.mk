VERILATOR_LINT = verilator --lint-only -Wall --timing -Wno-DECLFILENAME

.PHONY: lint lint-behavioral unit-test test full

lint:
	$(VERILATOR_LINT) --top-module npu_subsystem $(RTL_PACKAGE) $(RTL_UNITS) $(sort $(wildcard rtl/wrappers/fpga/*.sv))
	$(VERILATOR_LINT) --top-module npu_subsystem $(RTL_PACKAGE) $(RTL_UNITS) $(sort $(wildcard rtl/wrappers/behavioral/*.sv))

unit-test: front-test back-test memory-test host-test control-test reset-test boundary-test

test: lint model-test model-cases-check unit-test tb-test fpga-synth fpga-pack fpga-crossing-faults \
  fpga-crossing-check faults

full: test model-target-cases tb-test-random tb-test-behavioral tb-compare tb-icarus tb-target coverage netlist-smoke \
  counter-fault reset-assertion-faults reset-tree boundary-faults link-assertion-faults front-faults back-faults \
  control-faults host-faults memory-faults fpga-seeds

# planted faults: each row of tests/faults.tsv in its own copy of the project
.PHONY: faults fault-check-rtl fault-check-constraints

faults:
	$(PYTHON) flow/faults/run.py --work $(BUILD)/faults --jobs 3

# a planted fault usually hangs a layer, so the cases get a short timeout
FAULT_CASES := odd_5x7 cin37_cout7 groups_multi_pass column_blocks resident_sequence f23_odd_5x7 \
               refused_03_groups limiter_min pad_top_left

# the host bench follows the session and escape paths that no case reaches
fault-check-rtl:
	$(PYTHON) tb/run_cases.py --build $(BUILD) --wrappers fpga --jobs 4 --timeout 90 --known none \
	  $(addprefix tests/cases/,$(FAULT_CASES))
	$(MAKE) --no-print-directory host-test BUILD=$(BUILD)

fault-check-constraints: fpga-pins-check
