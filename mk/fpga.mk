# fpga image: wrappers, top level, pin plan, synthesis, packing, place and route

FPGA_BUILD   := $(BUILD)/fpga
FPGA_RTL     ?= $(RTL_PACKAGE) $(RTL_UNITS) $(sort $(wildcard rtl/wrappers/fpga/*.sv))
FPGA_TOP_RTL := fpga/npu_fpga_top.sv
FPGA_LPF     := fpga/npu.lpf
FPGA_MODELS  := tb/fpga_models/EHXPLLL.sv tb/fpga_models/DCCA.sv tb/fpga_models/ODDRX1F.sv tb/fpga_models/DP16KD.sv
FPGA_DEVICE  := --85k --package CABGA554 --speed 7
FPGA_SEEDS   ?= 1 2 3 4
# committed seed
SEED         ?= 1
FPGA_ROUTER  ?= router2
FPGA_TIME     = /usr/bin/time -f %e -o

# Every stage writes into a folder named by a hash of its input files, its
# settings and the tool versions, so a stage is redone when a content
# changes and never because of a file date.
fpga_hash   = $(shell (printf '%s\n' $(1) $(2); cat $(1)) | sha256sum | cut -c1-16)
FPGA_TOOLS := $(shell (yosys -V; nextpnr-ecp5 --version; ecppack --help) 2>&1 | sha256sum | cut -c1-16)

.PHONY: fpga-lint fpga-wrapper-test fpga-wrapper-netlist-test fpga-clock-test fpga-pins fpga-pins-check \
        fpga-synth fpga-pack fpga-route fpga-pnr fpga-paths fpga-seeds fpga-hold-check fpga-unit fpga-unit-route \
        fpga-units fpga-test fpga-crossing-check fpga-crossing-faults

# wrappers and models
FPGA_LINT = verilator --lint-only -Wall --timing

fpga-lint:
	for file in rtl/wrappers/behavioral/*.sv rtl/wrappers/fpga/*.sv; do \
	  $(FPGA_LINT) $$file || exit 1; \
	done
	$(FPGA_LINT) -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-UNUSEDPARAM --top-module EHXPLLL tb/fpga_models/EHXPLLL.sv
	$(FPGA_LINT) -Wno-UNUSEDPARAM --top-module ODDRX1F tb/fpga_models/ODDRX1F.sv
	$(FPGA_LINT) --top-module DCCA tb/fpga_models/DCCA.sv
	mkdir -p $(FPGA_BUILD)
	$(FPGA_LINT) -Wno-fatal --timescale 1ns/1ps --top-module npu_fpga_top \
	  $(FPGA_RTL) $(FPGA_TOP_RTL) $(FPGA_MODELS) > $(FPGA_BUILD)/lint-top.log 2>&1 || true
	! grep -A4 '^%Warning.*$(FPGA_TOP_RTL)' $(FPGA_BUILD)/lint-top.log
	! grep -A4 '^%Error' $(FPGA_BUILD)/lint-top.log

fpga-wrapper-test:
	mkdir -p $(FPGA_BUILD)/wrapper
	sh flow/wrapper_trace.sh $(FPGA_BUILD)/wrapper

fpga-wrapper-netlist-test:
	mkdir -p $(FPGA_BUILD)/wrapper-netlist
	sh flow/wrapper_netlist.sh $(FPGA_BUILD)/wrapper-netlist

fpga-clock-test:
	mkdir -p $(FPGA_BUILD)/clock
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module fpga_clock_tb -Mdir $(FPGA_BUILD)/clock/verilator \
	  $(FPGA_RTL) $(FPGA_TOP_RTL) $(FPGA_MODELS) tb/fpga_models/fpga_clock_tb.sv > $(FPGA_BUILD)/clock/verilator.log
	$(FPGA_BUILD)/clock/verilator/Vfpga_clock_tb
	iverilog -g2012 -s fpga_clock_tb -o $(FPGA_BUILD)/clock/icarus.vvp \
	  $(FPGA_RTL) $(FPGA_TOP_RTL) $(FPGA_MODELS) tb/fpga_models/fpga_clock_tb.sv
	vvp -n $(FPGA_BUILD)/clock/icarus.vvp

# pin plan
fpga-pins:
	$(PYTHON) flow/pin_plan.py

fpga-pins-check:
	$(PYTHON) flow/pin_plan.py --check

# synthesis of the image
FPGA_SYNTH_INPUTS := $(FPGA_RTL) $(FPGA_TOP_RTL) flow/synth.tcl
FPGA_SYNTH_HASH   := $(call fpga_hash,$(FPGA_SYNTH_INPUTS),$(FPGA_TOOLS))
FPGA_SYNTH        := $(FPGA_BUILD)/synth/$(FPGA_SYNTH_HASH)

$(FPGA_SYNTH)/netlist.json:
	rm -rf $(FPGA_SYNTH).partial
	mkdir -p $(FPGA_SYNTH).partial
	FPGA_TOP=npu_fpga_top FPGA_CONTEXT=top FPGA_OUTPUT=$(FPGA_SYNTH).partial \
	FPGA_SOURCES="$(FPGA_RTL) $(FPGA_TOP_RTL)" \
	  $(FPGA_TIME) $(FPGA_SYNTH).partial/seconds \
	  yosys -q -l $(FPGA_SYNTH).partial/synth.log -c flow/synth.tcl
	if grep -q "^Warning: ABC: execution of command .* failed" $(FPGA_SYNTH).partial/synth.log; then \
	  mv $(FPGA_SYNTH).partial/synth.log $(FPGA_SYNTH).partial/synth-abc-aborted.log; \
	  FPGA_TOP=npu_fpga_top FPGA_CONTEXT=top FPGA_OUTPUT=$(FPGA_SYNTH).partial FPGA_ABC_NOMFS=1 \
	  FPGA_SOURCES="$(FPGA_RTL) $(FPGA_TOP_RTL)" \
	    yosys -q -l $(FPGA_SYNTH).partial/synth.log -c flow/synth.tcl; \
	fi
	! grep -q "^Warning: ABC: execution of command .* failed" $(FPGA_SYNTH).partial/synth.log
	mv $(FPGA_SYNTH).partial $(FPGA_SYNTH)

fpga-synth: $(FPGA_SYNTH)/netlist.json
	ln -sfn synth/$(FPGA_SYNTH_HASH) $(FPGA_BUILD)/synth-latest
	$(PYTHON) flow/report.py synth $(FPGA_SYNTH)

# The synchronizer and reset sampler checks of the crossing list run on the
# synthesized image, and again on every routed seed in its crossing report.
# The faults target plants one fault of each kind in a copy of the netlist in
# memory and passes only if each check reports it.
fpga-crossing-check: $(FPGA_SYNTH)/netlist.json
	$(PYTHON) flow/report.py crossings $(FPGA_SYNTH)

fpga-crossing-faults: $(FPGA_SYNTH)/netlist.json
	$(PYTHON) flow/crossing_faults.py $(FPGA_SYNTH)/netlist.json

# packing for the device, the fit check
FPGA_PACK_HASH := $(call fpga_hash,$(FPGA_LPF),$(FPGA_SYNTH_HASH) $(FPGA_DEVICE))
FPGA_PACK      := $(FPGA_BUILD)/pack/$(FPGA_PACK_HASH)

$(FPGA_PACK)/pack.log: $(FPGA_SYNTH)/netlist.json
	rm -rf $(FPGA_PACK).partial
	mkdir -p $(FPGA_PACK).partial
	$(FPGA_TIME) $(FPGA_PACK).partial/seconds \
	  nextpnr-ecp5 $(FPGA_DEVICE) --json $< --lpf $(FPGA_LPF) --pack-only \
	  --report $(FPGA_PACK).partial/report.json -l $(FPGA_PACK).partial/pack.log -q
	mv $(FPGA_PACK).partial $(FPGA_PACK)

fpga-pack: $(FPGA_PACK)/pack.log
	ln -sfn pack/$(FPGA_PACK_HASH) $(FPGA_BUILD)/pack-latest
	$(PYTHON) flow/report.py pack $(FPGA_PACK) --synth $(FPGA_SYNTH)

# place and route, bitstream
# A seed is routed once, and its folder keeps whatever nextpnr wrote with its
# exit status, so a seed that fails timing is reported beside the others and
# is not routed again. A seed whose router has not converged by the time
# limit is stopped and reported as such. Only flow/report.py gives a verdict.
FPGA_FLOORPLAN   := flow/floorplan.py
FPGA_ROUTE_LIMIT ?= 2400
# The router rips up and reroutes the critical nets as well as the overused
# ones. Without it single nets of the weight write bus and the output DMA
# kept detours of 12 to 19 ns after the overuse had cleared.
fpga_pnr_options  = $(FPGA_DEVICE) --placer static --router $(FPGA_ROUTER) --tmg-ripup --seed $(1) \
                    --pre-place $(FPGA_FLOORPLAN) --pre-route flow/placement_dump.py \
                    --post-route flow/route_delays.py --detailed-timing-report
fpga_pnr_folder   = $(FPGA_BUILD)/pnr/seed$(1)-$(call fpga_hash,$(FPGA_LPF) $(FPGA_FLOORPLAN) flow/placement_dump.py flow/route_delays.py,$(FPGA_SYNTH_HASH) $(call fpga_pnr_options,$(1)) $(FPGA_ROUTE_LIMIT))
FPGA_PNR         := $(call fpga_pnr_folder,$(SEED))
FPGA_PNR_FOLDERS := $(foreach seed,$(FPGA_SEEDS),$(call fpga_pnr_folder,$(seed)))

$(FPGA_PNR)/status: $(FPGA_SYNTH)/netlist.json
	rm -rf $(FPGA_PNR).partial
	mkdir -p $(FPGA_PNR).partial/heatmap
	status=0; \
	PLACEMENT_JSON=$(FPGA_PNR).partial/placed.json ROUTE_DELAYS_JSON=$(FPGA_PNR).partial/route_delays.json \
	  $(FPGA_TIME) $(FPGA_PNR).partial/seconds timeout $(FPGA_ROUTE_LIMIT) \
	  nextpnr-ecp5 $(call fpga_pnr_options,$(SEED)) --json $< --lpf $(FPGA_LPF) \
	  --router2-heatmap $(FPGA_PNR).partial/heatmap/pass \
	  --report $(FPGA_PNR).partial/report.json --write $(FPGA_PNR).partial/routed.json \
	  --textcfg $(FPGA_PNR).partial/npu.config -l $(FPGA_PNR).partial/pnr.log -q || status=$$?; \
	echo $$status > $(FPGA_PNR).partial/status
	grep -qx "0\|1\|124" $(FPGA_PNR).partial/status || { echo "nextpnr ended with status $$(cat $(FPGA_PNR).partial/status)"; exit 1; }
	mv $(FPGA_PNR).partial $(FPGA_PNR)

fpga-route: $(FPGA_PNR)/status

fpga-route-%:
	$(MAKE) --no-print-directory fpga-route SEED=$*

fpga_pictures = $(PYTHON) flow/placement_png.py $(1)/placed.json $(1)/placement.png && \
                $(PYTHON) flow/congestion.py $(1) $(1)/congestion.png

# The nets with loads in more than one lane are listed for each routed seed,
# and flow/report.py fails a seed on a net that the floorplan manual does not
# name. The result of an earlier run is removed first, so a check that stops
# leaves no result and the report refuses the seed.
fpga_lane_nets = rm -f $(1)/lane_nets.json && { $(PYTHON) flow/lane_nets.py $(1) > $(1)/lane_nets.txt || true; }

fpga-pnr: $(FPGA_PNR)/status
	$(call fpga_pictures,$(FPGA_PNR))
	$(call fpga_lane_nets,$(FPGA_PNR))
	$(PYTHON) flow/report.py pnr $(FPGA_PNR) --synth $(FPGA_SYNTH)
	ecppack --compress $(FPGA_PNR)/npu.config $(FPGA_PNR)/npu.bit

# the ten worst core paths of the committed seed and their routing share
fpga-paths: $(FPGA_PNR)/status
	$(PYTHON) flow/path_report.py $(FPGA_PNR)

# The seeds run side by side, one nextpnr each. The image passes when the
# committed seed and at least one other meet every clock, hold and crossing.
fpga-seeds: $(FPGA_SYNTH)/netlist.json
	$(MAKE) --no-print-directory -k -j $(words $(FPGA_SEEDS)) $(addprefix fpga-route-,$(FPGA_SEEDS)) || true
	for folder in $(FPGA_PNR_FOLDERS); do \
	  test ! -f $$folder/status || { $(call fpga_pictures,$$folder); } || echo "no pictures of $$folder"; \
	  test ! -f $$folder/routed.json || $(call fpga_lane_nets,$$folder); \
	done
	test ! -f $(FPGA_PNR)/npu.config || ecppack --compress $(FPGA_PNR)/npu.config $(FPGA_PNR)/npu.bit
	$(PYTHON) flow/report.py seeds $(FPGA_PNR_FOLDERS) --committed $(FPGA_PNR) --synth $(FPGA_SYNTH)

# Hold is checked on a design that has a hold violation: a shift register on
# a divided clock, which out of context is routed in the fabric with skew. The
# target passes only if the report refuses the run for its hold violations.
FPGA_HOLD := $(FPGA_BUILD)/hold-check

fpga-hold-check:
	rm -rf $(FPGA_HOLD)
	mkdir -p $(FPGA_HOLD)
	yosys -q -l $(FPGA_HOLD)/synth.log -p "read_slang flow/hold_check.sv --top hold_check; \
	  synth_ecp5 -nowidelut -top hold_check; write_json $(FPGA_HOLD)/netlist.json"
	status=0; $(FPGA_TIME) $(FPGA_HOLD)/seconds \
	  nextpnr-ecp5 $(FPGA_DEVICE) --json $(FPGA_HOLD)/netlist.json --out-of-context --placer static \
	  --seed 1 --freq 100 --report $(FPGA_HOLD)/report.json -l $(FPGA_HOLD)/pnr.log -q || status=$$?; \
	echo $$status > $(FPGA_HOLD)/status
	! $(PYTHON) flow/report.py ooc $(FPGA_HOLD) --clocks "clk:100 clk_divided:100" > $(FPGA_HOLD)/report.txt 2>&1
	cat $(FPGA_HOLD)/report.txt
	grep -q "^report: .* hold violations" $(FPGA_HOLD)/report.txt

# units alone, out of context, at their aims
# Each unit is synthesized alone and routed without i/o cells or global
# clocks, every clock constrained at its aim. The units run side by side and
# flow/report.py writes one table of them.
FPGA_UNITS     ?= lane front_end back_end weight_dma weight_buffer weight_buffer_timing output_unit \
                  output_dma memory_system control_block host_interface
FPGA_UNIT_JOBS ?= 6
UNIT           ?= lane
FPGA_UNIT_LIMIT ?= 3600
FPGA_UNIT_CLOCKS_memory_system  := clk_core:67 clk_sdram:133
FPGA_UNIT_CLOCKS_control_block  := clk_core:67 clk_register:33
FPGA_UNIT_CLOCKS_host_interface := clk_core:67 clk_register:33 clk_usb:80
fpga_unit_clocks = $(or $(FPGA_UNIT_CLOCKS_$(1)),clk:67)
# The static placer never finishes on the weight buffer, which is RAMs with
# little logic to spread, alone or in its timing wrapper, so both are placed
# by HeAP.
FPGA_UNIT_PLACER_weight_buffer := heap
FPGA_UNIT_PLACER_weight_buffer_timing := heap
fpga_unit_placer = $(or $(FPGA_UNIT_PLACER_$(1)),static)
# The weight buffer's RAM outputs leave it unregistered, so it is timed again
# inside a wrapper that registers its inputs and its words as the lanes do.
FPGA_UNIT_SOURCES_weight_buffer_timing := tb/unit/back/weight_buffer_timing.sv
fpga_unit_folder_seed = $(FPGA_BUILD)/units/$(1)-$(call fpga_hash,$(FPGA_RTL) $(FPGA_UNIT_SOURCES_$(1)) flow/synth.tcl flow/synth_unit.tcl,$(1) $(call fpga_unit_clocks,$(1)) $(call fpga_unit_placer,$(1)) $(2) $(FPGA_UNIT_LIMIT) $(FPGA_TOOLS))
fpga_unit_folder = $(call fpga_unit_folder_seed,$(1),$(SEED))
FPGA_UNIT        := $(call fpga_unit_folder,$(UNIT))
fpga_unit_folder_of = $(call fpga_unit_folder_seed,$(basename $(1)),$(subst .,,$(suffix $(1))))

$(FPGA_UNIT)/status:
	rm -rf $(FPGA_UNIT).partial
	mkdir -p $(FPGA_UNIT).partial
	FPGA_TOP=$(UNIT) FPGA_CONTEXT=unit FPGA_OUTPUT=$(FPGA_UNIT).partial FPGA_SOURCES="$(FPGA_RTL) $(FPGA_UNIT_SOURCES_$(UNIT))" \
	  yosys -q -l $(FPGA_UNIT).partial/synth.log -c flow/synth_unit.tcl
	for clock in $(call fpga_unit_clocks,$(UNIT)); do \
	  echo "ctx.addClock(\"$${clock%:*}\", $${clock#*:})"; \
	done > $(FPGA_UNIT).partial/clocks.py
	status=0; $(FPGA_TIME) $(FPGA_UNIT).partial/seconds timeout $(FPGA_UNIT_LIMIT) \
	  nextpnr-ecp5 $(FPGA_DEVICE) --json $(FPGA_UNIT).partial/netlist.json --out-of-context \
	  --placer $(call fpga_unit_placer,$(UNIT)) --seed $(SEED) --pre-pack $(FPGA_UNIT).partial/clocks.py \
	  --report $(FPGA_UNIT).partial/report.json -l $(FPGA_UNIT).partial/pnr.log -q || status=$$?; \
	echo $$status > $(FPGA_UNIT).partial/status
	grep -qx "0\|1\|124" $(FPGA_UNIT).partial/status || { echo "nextpnr ended with status $$(cat $(FPGA_UNIT).partial/status)"; exit 1; }
	mv $(FPGA_UNIT).partial $(FPGA_UNIT)

fpga-unit: $(FPGA_UNIT)/status
	$(PYTHON) flow/report.py ooc $(FPGA_UNIT) --clocks "$(call fpga_unit_clocks,$(UNIT))"

fpga-unit-route: $(FPGA_UNIT)/status

# fpga-unit-UNIT routes a unit on SEED, fpga-unit-UNIT.N on seed N
fpga-unit-%:
	$(MAKE) --no-print-directory fpga-unit-route UNIT=$(firstword $(subst ., ,$*)) \
	  SEED=$(or $(word 2,$(subst ., ,$*)),$(SEED))

# every unit on each of three seeds
FPGA_UNIT_SEEDS ?= 1 2 3
fpga_unit_runs   = $(foreach seed,$(FPGA_UNIT_SEEDS),$(addsuffix .$(seed),$(FPGA_UNITS)))

fpga-units:
	$(MAKE) --no-print-directory -k -j $(FPGA_UNIT_JOBS) $(addprefix fpga-unit-,$(fpga_unit_runs)) || true
	$(PYTHON) flow/report.py units $(foreach run,$(fpga_unit_runs),$(run)=$(call fpga_unit_folder_of,$(run)):"$(call fpga_unit_clocks,$(basename $(run)))")

fpga-test: fpga-lint fpga-wrapper-test fpga-wrapper-netlist-test fpga-pins-check fpga-clock-test fpga-hold-check

# unit size against the figures before the F(2,3) mode
# Each unit is synthesized alone by the unit synthesis of the tree it comes
# from, as the units-alone rule does it, and compared with the committed
# baseline. The baseline is written the same way from a copy of the commit
# named, taken with git archive, so no work in the checkout reaches it.
FPGA_SIZE_UNITS    ?= input_transform output_unit tile_buffer
FPGA_SIZE_JUDGED   ?= input_transform output_unit
FPGA_SIZE_BASELINE := flow/unit_size_baseline.tsv
FPGA_SIZE_ROOT     ?= $(CURDIR)
FPGA_SIZE_COMMIT   ?= e144632
FPGA_SIZE          := $(abspath $(FPGA_BUILD))/size
# The sources are listed when the recipe runs, because the baseline tree
# does not exist when make reads this file. The order is that of FPGA_RTL.
fpga_size_rtl       = rtl/npu_pkg.sv $$(ls rtl/*.sv rtl/*/*.sv | grep -vx rtl/npu_pkg.sv | LC_ALL=C sort) \
                      $$(ls rtl/wrappers/fpga/*.sv | LC_ALL=C sort)
fpga_size_synth     = for unit in $(FPGA_SIZE_UNITS); do \
                        mkdir -p $(2)/$$unit && \
                        (cd $(1) && FPGA_TOP=$$unit FPGA_CONTEXT=unit FPGA_OUTPUT=$(2)/$$unit \
                          FPGA_SOURCES="$(fpga_size_rtl)" \
                          yosys -q -l $(2)/$$unit/synth.log -c flow/synth_unit.tcl) || exit 1; \
                      done

.PHONY: fpga-unit-size fpga-unit-size-baseline

fpga-unit-size:
	rm -rf $(FPGA_SIZE)/now
	$(call fpga_size_synth,$(FPGA_SIZE_ROOT),$(FPGA_SIZE)/now)
	$(PYTHON) flow/unit_size.py $(FPGA_SIZE)/now --units "$(FPGA_SIZE_UNITS)" --judged "$(FPGA_SIZE_JUDGED)" \
	  --baseline $(FPGA_SIZE_BASELINE)

fpga-unit-size-baseline:
	rm -rf $(FPGA_SIZE)/baseline
	mkdir -p $(FPGA_SIZE)/baseline/tree
	git archive -o $(FPGA_SIZE)/baseline/tree.tar $(FPGA_SIZE_COMMIT)
	tar -x -f $(FPGA_SIZE)/baseline/tree.tar -C $(FPGA_SIZE)/baseline/tree
	$(call fpga_size_synth,$(FPGA_SIZE)/baseline/tree,$(FPGA_SIZE)/baseline)
	$(PYTHON) flow/unit_size.py $(FPGA_SIZE)/baseline --units "$(FPGA_SIZE_UNITS)" \
	  --baseline $(FPGA_SIZE_BASELINE) --write $(FPGA_SIZE_COMMIT)
