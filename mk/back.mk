BACK_BUILD    := $(BUILD)/back
BACK_WRAPPERS ?= rtl/wrappers/behavioral
BACK_RTL      := rtl/npu_pkg.sv rtl/core_reset_branch.sv $(sort $(wildcard rtl/back/*.sv)) rtl/back_end.sv
BACK_MODELS   := $(BACK_WRAPPERS)/sram_two_port.sv $(BACK_WRAPPERS)/clock_gate.sv
BACK_CASES    ?= $(shell $(PYTHON) tb/unit/back/back_model.py list)
BACK_SIM      := $(BACK_BUILD)/sim/Vback_tb
BACK_SEED     ?= 1

.PHONY: back-lint back-test back-timing back-faults back-copies

back-lint:
	verilator --lint-only -Wall tb/unit/back/lint.vlt $(BACK_RTL) $(BACK_MODELS) --top-module back_end

$(BACK_SIM): $(BACK_RTL) $(BACK_MODELS) tb/unit/back/back_tb.sv
	mkdir -p $(BACK_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module back_tb \
	  -Mdir $(BACK_BUILD)/sim -o Vback_tb $(BACK_RTL) $(BACK_MODELS) tb/unit/back/back_tb.sv > $(BACK_BUILD)/verilator.log

back-test: back-lint $(BACK_SIM)
	@failed=0; \
	for case in $(BACK_CASES); do \
	  dir=$(BACK_BUILD)/cases/$$case; rm -rf $$dir; mkdir -p $$dir/out; \
	  $(PYTHON) tb/unit/back/back_model.py generate $$case $$dir --seed $(BACK_SEED) || failed=1; \
	  $(BACK_SIM) +verilator+seed+$(BACK_SEED) +case=$$dir +out=$$dir/out > $$dir/sim.log 2>&1 || { echo "$$case: simulation failed"; failed=1; }; \
	  $(PYTHON) tb/unit/back/back_model.py check $$case $$dir --seed $(BACK_SEED) || failed=1; \
	done; \
	test $$failed -eq 0

# units placed and routed alone
BACK_TIMING_UNITS ?= lane
BACK_FPGA_WRAPPERS ?= rtl/wrappers/fpga

back-timing:
	mkdir -p $(BACK_BUILD)/timing
	for unit in $(BACK_TIMING_UNITS); do \
	  yosys -q -l $(BACK_BUILD)/timing/$${unit}_yosys.log -p "read_slang $(BACK_RTL) \
	    $(BACK_FPGA_WRAPPERS)/sram_two_port.sv $(BACK_FPGA_WRAPPERS)/clock_gate.sv --top $$unit; \
	    synth_ecp5 -nowidelut -top $$unit -json $(BACK_BUILD)/timing/$$unit.json; \
	    tee -q -o $(BACK_BUILD)/timing/$${unit}_stat.txt stat" || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BACK_BUILD)/timing/$$unit.json --out-of-context \
	    --placer static --freq 67 --report $(BACK_BUILD)/timing/$${unit}_report.json \
	    > $(BACK_BUILD)/timing/$${unit}_nextpnr.log 2>&1 || exit 1; \
	done
	$(PYTHON) tb/unit/back/timing_report.py $(BACK_BUILD)/timing $(BACK_TIMING_UNITS)

# each planted fault must make the bench fail with its own message
back-faults:
	$(PYTHON) tb/unit/back/back_faults.py $(BACK_BUILD)/faults --wrappers $(BACK_WRAPPERS)

# no flop of the lane control reaches more than one lane in the synthesized back end
back-copies:
	rm -rf $(BACK_BUILD)/copies
	mkdir -p $(BACK_BUILD)/copies
	FPGA_TOP=back_end FPGA_CONTEXT=unit FPGA_OUTPUT=$(BACK_BUILD)/copies FPGA_SOURCES="$(FPGA_RTL)" \
	  yosys -q -l $(BACK_BUILD)/copies/synth.log -c flow/synth_unit.tcl
	$(PYTHON) tb/unit/back/lane_copies.py $(BACK_BUILD)/copies/netlist.json --top back_end --back ""
