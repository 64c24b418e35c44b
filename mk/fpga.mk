# fpga image: wrappers, top level, pin plan, synthesis, packing, place and route

FPGA_BUILD   := $(BUILD)/fpga
FPGA_RTL     ?= $(RTL_PACKAGE) $(RTL_UNITS) $(sort $(wildcard rtl/wrappers/fpga/*.sv))
FPGA_TOP_RTL := fpga/npu_fpga_top.sv
FPGA_LPF     := fpga/npu.lpf
FPGA_MODELS  := tb/fpga_models/EHXPLLL.sv tb/fpga_models/ODDRX1F.sv tb/fpga_models/DP16KD.sv
FPGA_DEVICE  := --85k --package CABGA554 --speed 7
FPGA_SEEDS   ?= 1 2 3 4
SEED         ?= 1
FPGA_ROUTER  ?= router2
TOP          ?= front_end
FPGA_TIME     = /usr/bin/time -f %e -o

# Every stage writes into a folder named by a hash of its input files, its
# settings and the tool versions, so a stage is redone when a content
# changes and never because of a file date.
fpga_hash   = $(shell (printf '%s\n' $(1) $(2); cat $(1)) | sha256sum | cut -c1-16)
FPGA_TOOLS := $(shell (yosys -V; nextpnr-ecp5 --version; ecppack --help) 2>&1 | sha256sum | cut -c1-16)

.PHONY: fpga-lint fpga-wrapper-test fpga-wrapper-netlist-test fpga-clock-test fpga-pins fpga-pins-check \
        fpga-synth fpga-pack fpga-pnr fpga-seeds fpga-ooc fpga-test

# wrappers and models
FPGA_LINT = verilator --lint-only -Wall --timing

fpga-lint:
	for file in rtl/wrappers/behavioral/*.sv rtl/wrappers/fpga/*.sv; do \
	  $(FPGA_LINT) $$file || exit 1; \
	done
	$(FPGA_LINT) -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-UNUSEDPARAM --top-module EHXPLLL tb/fpga_models/EHXPLLL.sv
	$(FPGA_LINT) -Wno-UNUSEDPARAM --top-module ODDRX1F tb/fpga_models/ODDRX1F.sv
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
	mv $(FPGA_SYNTH).partial $(FPGA_SYNTH)

fpga-synth: $(FPGA_SYNTH)/netlist.json
	ln -sfn synth/$(FPGA_SYNTH_HASH) $(FPGA_BUILD)/synth-latest
	$(PYTHON) flow/report.py synth $(FPGA_SYNTH)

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
FPGA_FLOORPLAN   := flow/floorplan.py
FPGA_PNR_OPTIONS := $(FPGA_DEVICE) --placer static --router $(FPGA_ROUTER) --seed $(SEED) \
                    --pre-place $(FPGA_FLOORPLAN) --pre-route flow/placement_dump.py \
                    --post-route flow/crossings.py
FPGA_PNR_HASH    := $(call fpga_hash,$(FPGA_LPF) $(FPGA_FLOORPLAN),$(FPGA_SYNTH_HASH) $(FPGA_PNR_OPTIONS))
FPGA_PNR         := $(FPGA_BUILD)/pnr/seed$(SEED)-$(FPGA_PNR_HASH)

$(FPGA_PNR)/npu.bit: $(FPGA_SYNTH)/netlist.json
	rm -rf $(FPGA_PNR).partial
	mkdir -p $(FPGA_PNR).partial
	PLACEMENT_JSON=$(FPGA_PNR).partial/placed.json CROSSINGS_JSON=$(FPGA_PNR).partial/crossings.json \
	  $(FPGA_TIME) $(FPGA_PNR).partial/seconds \
	  nextpnr-ecp5 $(FPGA_PNR_OPTIONS) --json $< --lpf $(FPGA_LPF) \
	  --report $(FPGA_PNR).partial/report.json --write $(FPGA_PNR).partial/routed.json \
	  --textcfg $(FPGA_PNR).partial/npu.config -l $(FPGA_PNR).partial/pnr.log -q \
	  || { $(PYTHON) flow/placement_png.py $(FPGA_PNR).partial/placed.json $(FPGA_PNR).partial/placement.png; \
	       $(PYTHON) flow/report.py pnr $(FPGA_PNR).partial --synth $(FPGA_SYNTH); exit 1; }
	ecppack --compress $(FPGA_PNR).partial/npu.config $(FPGA_PNR).partial/npu.bit
	mv $(FPGA_PNR).partial $(FPGA_PNR)

fpga-pnr: $(FPGA_PNR)/npu.bit
	$(PYTHON) flow/report.py pnr $(FPGA_PNR) --synth $(FPGA_SYNTH)
	$(PYTHON) flow/placement_png.py $(FPGA_PNR)/routed.json $(FPGA_PNR)/placement.png

fpga-seeds:
	status=0; \
	for seed in $(FPGA_SEEDS); do \
	  $(MAKE) --no-print-directory fpga-pnr SEED=$$seed || status=1; \
	done; \
	exit $$status

# one unit out of context
FPGA_OOC_HASH := $(call fpga_hash,$(FPGA_RTL) flow/synth.tcl,$(TOP) $(SEED) $(FPGA_TOOLS))
FPGA_OOC      := $(FPGA_BUILD)/ooc/$(TOP)-$(FPGA_OOC_HASH)

$(FPGA_OOC)/report.json:
	rm -rf $(FPGA_OOC).partial
	mkdir -p $(FPGA_OOC).partial
	FPGA_TOP=$(TOP) FPGA_CONTEXT=unit FPGA_OUTPUT=$(FPGA_OOC).partial FPGA_SOURCES="$(FPGA_RTL)" \
	  yosys -q -l $(FPGA_OOC).partial/synth.log -c flow/synth.tcl
	$(FPGA_TIME) $(FPGA_OOC).partial/seconds \
	  nextpnr-ecp5 $(FPGA_DEVICE) --json $(FPGA_OOC).partial/netlist.json --out-of-context \
	  --placer static --freq 67 --seed $(SEED) --report $(FPGA_OOC).partial/report.json \
	  -l $(FPGA_OOC).partial/pnr.log -q \
	  || { $(PYTHON) flow/report.py ooc $(FPGA_OOC).partial --freq 67; exit 1; }
	mv $(FPGA_OOC).partial $(FPGA_OOC)

fpga-ooc: $(FPGA_OOC)/report.json
	$(PYTHON) flow/report.py ooc $(FPGA_OOC) --freq 67

fpga-test: fpga-lint fpga-wrapper-test fpga-wrapper-netlist-test fpga-pins-check fpga-clock-test
