MEMORY_BUILD   := $(BUILD)/memory
MEMORY_RTL     := rtl/npu_pkg.sv rtl/control/control_bit_synchronizer.sv rtl/async_fifo.sv rtl/core_reset_branch.sv rtl/memory/sdram_controller.sv rtl/memory_system.sv
MEMORY_BENCH   := tb/unit/memory/sdram_model.sv tb/unit/memory/memory_tb.sv
MEMORY_SEEDS   ?= 1 2 3
MEMORY_PNR_SEEDS ?= 1 2 3 4

# a log passes only with its PASS line and no FAIL line
MEMORY_CHECK = grep -q '^PASS$$' $(1) && ! grep -qiE 'FAIL|%Error' $(1) || { echo "$(1) failed"; exit 1; }

.PHONY: memory-lint memory-test memory-fifo-test memory-timing memory-faults

memory-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module memory_system $(MEMORY_RTL) \
	  rtl/wrappers/behavioral/sram_dual_clock.sv
	for depth in 1 2 4 9; do \
	  verilator --lint-only -Wall --top-module async_fifo -GDEPTH_LOG2=$$depth rtl/async_fifo.sv \
	    rtl/control/control_bit_synchronizer.sv rtl/wrappers/behavioral/sram_dual_clock.sv || exit 1; \
	done

memory-fifo-test:
	mkdir -p $(MEMORY_BUILD)
	for depth in 2 4; do \
	  iverilog -g2012 -P async_fifo_tb.DEPTH_LOG2=$$depth -o $(MEMORY_BUILD)/async_fifo_tb_$$depth \
	    tb/unit/memory/async_fifo_tb.sv rtl/async_fifo.sv rtl/control/control_bit_synchronizer.sv \
	    rtl/wrappers/behavioral/sram_dual_clock.sv || exit 1; \
	  for seed in $(MEMORY_SEEDS); do \
	    log=$(MEMORY_BUILD)/async_fifo_$${depth}_$$seed.log; \
	    vvp -n $(MEMORY_BUILD)/async_fifo_tb_$$depth +seed=$$seed > $$log 2>&1; \
	    grep 'async_fifo depth' $$log; \
	    $(call MEMORY_CHECK,$$log); \
	  done; \
	done

# the bench runs with the silicon models and with the fpga wrappers
$(MEMORY_BUILD)/%/memory_tb: $(MEMORY_RTL) $(MEMORY_BENCH) rtl/wrappers/%/sram_dual_clock.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module memory_tb \
	  --Mdir $(MEMORY_BUILD)/$* -o memory_tb $(MEMORY_RTL) rtl/wrappers/$*/sram_dual_clock.sv \
	  $(MEMORY_BENCH) > $(MEMORY_BUILD)/$*_build.log 2>&1 || { tail -20 $(MEMORY_BUILD)/$*_build.log; exit 1; }

# a slower core clock makes the read credits matter
memory-test: memory-lint memory-fifo-test memory-model-check $(MEMORY_BUILD)/behavioral/memory_tb \
  $(MEMORY_BUILD)/fpga/memory_tb
	for wrappers in behavioral fpga; do \
	  for run in $(foreach seed,$(MEMORY_SEEDS),$(seed):50) 9:30; do \
	    seed=$${run%:*}; mhz=$${run#*:}; \
	    log=$(MEMORY_BUILD)/memory_$${wrappers}_$${seed}_$$mhz.log; \
	    timeout 900 $(MEMORY_BUILD)/$$wrappers/memory_tb +seed=$$seed +core_mhz=$$mhz > $$log 2>&1; \
	    echo "== $$wrappers"; grep -E '^(efficiency|limiter|sdram|drain|memory_tb)' $$log; \
	    $(call MEMORY_CHECK,$$log); \
	  done; \
	done

# Out of context the design has no i/o cells, so the attribute that packs the
# pin registers into them is removed for this run only. Both clocks are
# constrained to a third above their own, and the first seed must meet that.
# The seeds run side by side, as nextpnr uses one core.
MEMORY_TIMING := $(MEMORY_BUILD)/timing

memory-timing:
	mkdir -p $(MEMORY_TIMING)
	printf 'ctx.addClock("clk_core", 67)\nctx.addClock("clk_sdram", 133)\n' > $(MEMORY_TIMING)/clocks.py
	yosys -q -l $(MEMORY_TIMING)/yosys.log -p "read_slang $(MEMORY_RTL) rtl/wrappers/fpga/sram_dual_clock.sv \
	  --top memory_system; synth_ecp5 -nowidelut -top memory_system; setattr -unset syn_useioff c:* w:*; \
	  write_json $(MEMORY_TIMING)/memory_system.json; stat"
	for seed in $(MEMORY_PNR_SEEDS); do \
	  { nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(MEMORY_TIMING)/memory_system.json \
	      --out-of-context --placer static --pre-pack $(MEMORY_TIMING)/clocks.py --seed $$seed \
	      --report $(MEMORY_TIMING)/report_$$seed.json > $(MEMORY_TIMING)/nextpnr_$$seed.log 2>&1; \
	    echo "rc $$?" >> $(MEMORY_TIMING)/nextpnr_$$seed.log; } & \
	done; wait
	$(PYTHON) tb/unit/memory/timing_summary.py $(MEMORY_TIMING) $(MEMORY_PNR_SEEDS)

memory-faults: memory-model-check
	$(PYTHON) tb/unit/memory/plant_faults.py --build $(MEMORY_BUILD)/faults

# the model's own checks, on command sequences the controller cannot produce
MEMORY_MODEL_CASES := legal:none trrd:tRRD read_drive:while_the_sdram_drives mode_open:with_a_row_open \
                      mode_trp:tRP_before_mode tmrd:within_tMRD reset_open:reset_with_a_row_open

.PHONY: memory-model-check

$(MEMORY_BUILD)/model/sdram_model_tb: tb/unit/memory/sdram_model.sv tb/unit/memory/sdram_model_tb.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sdram_model_tb \
	  --Mdir $(MEMORY_BUILD)/model -o sdram_model_tb $^ > $(MEMORY_BUILD)/model_build.log 2>&1 \
	  || { tail -20 $(MEMORY_BUILD)/model_build.log; exit 1; }

memory-model-check: $(MEMORY_BUILD)/model/sdram_model_tb
	for case in $(MEMORY_MODEL_CASES); do \
	  name=$${case%%:*}; message=$$(echo $${case#*:} | tr _ ' '); \
	  log=$(MEMORY_BUILD)/model_$$name.log; \
	  $(MEMORY_BUILD)/model/sdram_model_tb +sequence=$$name > $$log 2>&1; \
	  if [ "$$message" = none ]; then \
	    grep -q "sequence $$name: 0 model errors" $$log || { echo "$$name: false error"; exit 1; }; \
	  else \
	    grep -q "$$message" $$log || { echo "$$name: '$$message' not raised"; exit 1; }; \
	  fi; \
	  echo "$$name: $$(grep -o '[0-9]* model errors' $$log)"; \
	done
