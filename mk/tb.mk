# top-level testbench: pin-level models, case scripts, tap checkers

TB_BUILD       := $(BUILD)/tb
TB_FPGA_FILES   = fpga/npu_fpga_top.sv $(sort $(filter-out %_tb.sv,$(wildcard tb/fpga_models/*.sv)))
TB_MODELS      := tb/models/sdram_model.sv tb/models/usb_fifo_host.sv tb/tap_checker.sv
TB_FILES       := $(TB_MODELS) tb/tb_top.sv
# reset assertions are bound into the rtl, which Icarus cannot do, so only Verilator builds take them
TB_ASSERTIONS  := $(sort $(wildcard tb/assertions/*.sv))
TB_SELFTEST    := tb/selftest/usb_device_emulator.sv tb/selftest/tap_replay.sv tb/selftest/tb_selftest.sv
TB_JOBS        ?= 2
TB_CASES       ?=
TB_TRACE       ?= 0

# testbench code is checked by its own self-test, so only width and timescale noise is silenced
TB_VERILATOR = verilator --binary --timing -O3 --x-assign unique --x-initial unique -j 4 \
  -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -Itb \
  $(if $(filter 1,$(TB_TRACE)),--trace-fst -DTB_TRACE)

.PHONY: tb-build tb-selftest tb-stress-cases tb-test tb-test-random tb-test-behavioral tb-compare tb-icarus \
  tb-target counter-fault

# a waveform build goes to its own folder, so the runner never picks it up
TB_VARIANT = $(WRAPPERS)$(if $(filter 1,$(TB_TRACE)),_trace)

tb-build: $(TB_BUILD)/$(TB_VARIANT)/tb_top

$(TB_BUILD)/$(TB_VARIANT)/tb_top: $(RTL_FILES) $(TB_FPGA_FILES) $(TB_FILES) $(TB_ASSERTIONS) tb/case_script.svh \
  tb/link_stalls.svh mk/tb.mk
	mkdir -p $(TB_BUILD)/$(TB_VARIANT)
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/$(TB_VARIANT)/obj -o ../tb_top \
	  $(RTL_FILES) $(TB_FPGA_FILES) $(TB_FILES) $(TB_ASSERTIONS) > $(TB_BUILD)/$(TB_VARIANT)/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/$(TB_VARIANT)/build.log; exit 1)

$(TB_BUILD)/selftest/tb_selftest: $(RTL_PACKAGE) $(TB_MODELS) $(TB_SELFTEST) tb/case_script.svh mk/tb.mk
	mkdir -p $(TB_BUILD)/selftest
	$(TB_VERILATOR) --top-module tb_selftest -Mdir $(TB_BUILD)/selftest/obj -o ../tb_selftest \
	  $(RTL_PACKAGE) $(TB_MODELS) $(TB_SELFTEST) > $(TB_BUILD)/selftest/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/selftest/build.log; exit 1)

# the models against each other, each checker against its planted faults
tb-selftest: $(TB_BUILD)/selftest/tb_selftest
	$(PYTHON) tb/selftest/run_selftest.py --binary $< --work $(TB_BUILD)/selftest

# cable pulls, long pauses and soft resets around the first layer of three generated cases
TB_STRESS_SOURCES := tests/cases/cin64 tests/cases/odd_5x7 tests/cases/f23_cin64_cout13

# boundary link stalls and one-sided resets with full link buffers, one F(4,3) and one F(2,3) layer
TB_LINK_SOURCES := tests/cases/cin64 tests/cases/f23_cin64_cout13

# a second start swept across the end of a short layer
TB_SWEEP_SOURCES := tests/cases/cin6_cout3

TB_ALL_CASES       = $(or $(TB_CASES),tests/cases/*/ $(TB_BUILD)/stress/*/)

tb-stress-cases:
	rm -rf $(TB_BUILD)/stress
	$(PYTHON) tb/stress_cases.py --out $(TB_BUILD)/stress $(TB_STRESS_SOURCES) > /dev/null
	$(PYTHON) tb/stress_cases.py --links --out $(TB_BUILD)/stress $(TB_LINK_SOURCES) > /dev/null
	$(PYTHON) tb/stress_cases.py --sweep --out $(TB_BUILD)/stress $(TB_SWEEP_SOURCES) > /dev/null

tb-test: tb-selftest tb-stress-cases
	$(PYTHON) tb/run_cases.py --build $(BUILD) --wrappers fpga --jobs $(TB_JOBS) $(TB_ALL_CASES)

# The same cases with a random value in every flop and memory at time zero, so
# a flop without reset that is read before it is written changes a tap or a
# counter. The build already takes --x-initial unique.
TB_RANDOM_SEED ?= 1

tb-test-random: tb-stress-cases
	$(PYTHON) tb/run_cases.py --build $(BUILD) --wrappers fpga --jobs $(TB_JOBS) --label fpga_random \
	  --plusarg +verilator+rand+reset+2 --plusarg +verilator+seed+$(TB_RANDOM_SEED) $(TB_ALL_CASES)

tb-test-behavioral: tb-stress-cases
	$(PYTHON) tb/run_cases.py --build $(BUILD) --wrappers behavioral --jobs $(TB_JOBS) $(TB_ALL_CASES)

tb-compare:
	$(PYTHON) tb/run_cases.py --build $(BUILD) --compare $(TB_ALL_CASES)

# full-length layers from the generator, memory loaded through the backdoor, either wrapper set
TB_TARGET_RUNS = $(BUILD)/tb/runs/$(WRAPPERS)_custom

tb-target:
	rm -f $(TB_TARGET_RUNS)/target_*/log.txt
	$(PYTHON) tb/run_cases.py --build $(BUILD) --wrappers $(WRAPPERS) --jobs 1 --backdoor --timeout 20000 \
	  --known none $(sort $(wildcard $(BUILD)/model/cases/target_*))
	$(PYTHON) -m model.script --layer-cycles $(TB_TARGET_RUNS)/target_56x56/log.txt \
	  --multiplier-busy $(TB_TARGET_RUNS)/target_28x28_resident/log.txt \
	  --cycle-ratio $(TB_TARGET_RUNS)/target_7x7_modes/log.txt

# a copy of the rtl that charges the weight-slot wait to the limiter must fail the counter comparison,
# and so must copies of the model that mistime an abort or a counter clear
COUNTER_FAULT_CASES       := tests/cases/limiter_off tests/cases/groups_multi_pass
COUNTER_FAULT_INTERRUPTED  = $(addprefix $(TB_BUILD)/stress/,cin64_abort cin64_sdram_reset cin64_limiter_clear)

counter-fault: tb-stress-cases
	$(PYTHON) tb/counter_fault.py --build $(TB_BUILD)/counter-fault $(COUNTER_FAULT_CASES) \
	  --interrupted $(COUNTER_FAULT_INTERRUPTED)

# four-state run of the smoke script: no unknown control output after reset
tb-icarus: $(RTL_FILES) $(TB_FPGA_FILES) $(TB_FILES) tb/case_script.svh tb/link_stalls.svh
	mkdir -p $(TB_BUILD)/icarus
	iverilog -g2012 -s tb_top -Itb -o $(TB_BUILD)/icarus/tb_top.vvp \
	  $(RTL_FILES) $(TB_FPGA_FILES) $(TB_FILES)
	cd $(TB_BUILD)/icarus && vvp -n tb_top.vvp +case=$(CURDIR)/tb/smoke +usb_pause_rate=0 \
	  +timeout_us=2000 > run.log 2>&1; status=$$?; \
	  grep -E "ERROR|CASE" run.log | head -60; \
	  test $$status -eq 0 && grep -q "^CASE PASS" run.log
