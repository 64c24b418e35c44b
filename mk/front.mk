# front end: input DMA, feature banks, tile fetch, input transforms, tile buffer

FRONT_BUILD    := $(BUILD)/front
FRONT_WRAPPERS ?= rtl/wrappers/behavioral
FRONT_RTL      := rtl/npu_pkg.sv rtl/core_reset_branch.sv $(sort $(wildcard rtl/front/*.sv)) rtl/front_end.sv
FRONT_MEMORIES  = $(FRONT_WRAPPERS)/sram_two_port.sv $(FRONT_WRAPPERS)/sram_dual_port.sv
FRONT_SIM      ?= $(FRONT_BUILD)/sim/tb_front
FRONT_SEED     ?= 1
FRONT_LAYERS   ?= 40
FRONT_FREQ     ?= 67

.PHONY: front-lint front-test front-timing front-faults

front-lint:
	verilator --lint-only -Wall tb/unit/front/lint.vlt $(FRONT_RTL) $(FRONT_MEMORIES) --top-module front_end

$(FRONT_SIM): $(FRONT_RTL) $(FRONT_MEMORIES) tb/unit/front/tb_front.sv
	mkdir -p $(dir $(FRONT_SIM))
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_front \
	  -Mdir $(dir $(FRONT_SIM)) -o $(notdir $(FRONT_SIM)) $(FRONT_RTL) $(FRONT_MEMORIES) \
	  tb/unit/front/tb_front.sv > $(dir $(FRONT_SIM))verilator.log

front-test: front-lint $(FRONT_SIM)
	rm -rf $(FRONT_BUILD)/cases
	$(PYTHON) tb/unit/front/front_cases.py $(FRONT_BUILD)/cases --seed $(FRONT_SEED) --random-layers $(FRONT_LAYERS)
	@failed=0; \
	for session in directed random f23 f23-random; do \
	  log=$(FRONT_BUILD)/cases/$$session/sim.log; \
	  $(FRONT_SIM) +case=$(FRONT_BUILD)/cases/$$session > $$log 2>&1 || failed=1; \
	  grep -E "^(ERROR|PASS|FAIL)|rate:" $$log; \
	  grep -q "^PASS" $$log || { echo "front-test: session $$session failed, see $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

front-timing:
	rm -rf $(FRONT_BUILD)/timing
	mkdir -p $(FRONT_BUILD)/timing
	yosys -q -l $(FRONT_BUILD)/timing/yosys.log -p "read_slang $(FRONT_RTL) \
	  rtl/wrappers/fpga/sram_two_port.sv rtl/wrappers/fpga/sram_dual_port.sv; \
	  synth_ecp5 -nowidelut -top front_end -json $(FRONT_BUILD)/timing/front_end.json; \
	  tee -o $(FRONT_BUILD)/timing/front_end_stat.txt stat"
	yosys -q -l $(FRONT_BUILD)/timing/yosys_modules.log -p "read_slang --keep-hierarchy $(FRONT_RTL) \
	  rtl/wrappers/fpga/sram_two_port.sv rtl/wrappers/fpga/sram_dual_port.sv; \
	  synth_ecp5 -noflatten -nowidelut -top front_end -json $(FRONT_BUILD)/timing/front_end_modules.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FRONT_BUILD)/timing/front_end.json \
	  --out-of-context --placer static --freq $(FRONT_FREQ) \
	  --report $(FRONT_BUILD)/timing/front_end_report.json > $(FRONT_BUILD)/timing/nextpnr.log 2>&1 \
	  || echo "nextpnr-ecp5 failed, see $(FRONT_BUILD)/timing/nextpnr.log"
	$(PYTHON) tb/unit/front/timing_summary.py $(FRONT_BUILD)/timing $(FRONT_FREQ)

front-faults:
	$(PYTHON) tb/unit/front/front_faults.py --build $(FRONT_BUILD)/faults --wrappers $(FRONT_WRAPPERS)
