CONTROL_BUILD := $(BUILD)/control
CONTROL_RTL   := rtl/npu_pkg.sv rtl/control_block.sv rtl/core_reset_branch.sv rtl/reset_control.sv \
                 $(sort $(wildcard rtl/control/*.sv))
CONTROL_TB    := tb/unit/control/control_reference.sv tb/unit/control/control_tb.sv
CONTROL_SEED  ?= 1

# wrapper set is the last word of the target: behavioral or fpga
$(CONTROL_BUILD)/%/Vcontrol_tb: $(CONTROL_RTL) $(CONTROL_TB) $(wildcard rtl/wrappers/*/*.sv)
	mkdir -p $(CONTROL_BUILD)/$*
	verilator --binary --timing --x-initial-edge -j 1 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME \
	  --top-module control_tb -Mdir $(CONTROL_BUILD)/$* -o Vcontrol_tb \
	  $(CONTROL_RTL) $(sort $(wildcard rtl/wrappers/$*/*.sv)) $(CONTROL_TB) > $(CONTROL_BUILD)/$*.build.log 2>&1 \
	  || { tail -40 $(CONTROL_BUILD)/$*.build.log; exit 1; }

$(CONTROL_BUILD)/%.log: $(CONTROL_BUILD)/%/Vcontrol_tb
	$(CONTROL_BUILD)/$*/Vcontrol_tb +seed=$(CONTROL_SEED) +verilator+error+limit+100000 +log=$@.core > $@.run 2>&1; \
	  status=$$?; grep -E "FAIL|passed" $@.run; \
	  if [ $$status -ne 0 ]; then echo "control unit test ($*) failed"; exit 1; fi
	mv $@.core $@

.PRECIOUS: $(CONTROL_BUILD)/%/Vcontrol_tb

.PHONY: control-test control-lint control-faults control-synth
control-test: $(CONTROL_BUILD)/behavioral.log $(CONTROL_BUILD)/fpga.log
	cmp $(CONTROL_BUILD)/behavioral.log $(CONTROL_BUILD)/fpga.log \
	  || { echo "core-domain logs differ between wrapper sets"; exit 1; }
	@echo "control: identical core-domain logs with behavioral and fpga wrappers"

control-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module control_block \
	  $(CONTROL_RTL) rtl/wrappers/behavioral/sram_two_port.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module reset_control \
	  $(CONTROL_RTL)

# plants each listed fault in a copy of the RTL and expects the unit test to catch it
control-faults: $(CONTROL_BUILD)/fpga.log
	$(PYTHON) tb/unit/control/plant_faults.py --build $(CONTROL_BUILD) --reference-log $(CONTROL_BUILD)/fpga.log

# control block alone, out of context, as the unit timing check
control-synth:
	mkdir -p $(CONTROL_BUILD)/synth
	yosys -q -l $(CONTROL_BUILD)/synth/control_block.log -p "read_slang $(CONTROL_RTL) \
	  rtl/wrappers/fpga/sram_two_port.sv --top control_block; \
	  synth_ecp5 -nowidelut -top control_block -json $(CONTROL_BUILD)/synth/control_block.json; stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CONTROL_BUILD)/synth/control_block.json \
	  --out-of-context --placer static --freq 67 --report $(CONTROL_BUILD)/synth/control_block_report.json \
	  > $(CONTROL_BUILD)/synth/control_block_pnr.log 2>&1
	grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D): " $(CONTROL_BUILD)/synth/control_block_pnr.log
	grep "Max frequency" $(CONTROL_BUILD)/synth/control_block_pnr.log | tail -2
