HOST_BUILD      := $(BUILD)/host
HOST_TB_DIR     := tb/unit/host
HOST_RTL        := rtl/npu_pkg.sv rtl/control/control_bit_synchronizer.sv rtl/async_fifo.sv rtl/core_reset_branch.sv $(sort $(wildcard rtl/host/*.sv)) rtl/host_interface.sv
HOST_WRAPPERS   := rtl/wrappers/$(WRAPPERS)/sram_two_port.sv rtl/wrappers/$(WRAPPERS)/sram_dual_clock.sv
HOST_TB         := $(HOST_TB_DIR)/usb_fifo_chip.sv $(HOST_TB_DIR)/register_slave.sv \
                   $(HOST_TB_DIR)/bridge_channel_model.sv $(HOST_TB_DIR)/host_interface_tb.sv
HOST_SEEDS      ?= 1 2 3

.PHONY: host-lint host-test host-faults host-timing host-io

host-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module host_interface \
	  $(HOST_RTL) $(HOST_WRAPPERS)

$(HOST_BUILD)/sim-$(WRAPPERS)/Vhost_interface_tb: $(HOST_RTL) $(HOST_WRAPPERS) $(HOST_TB)
	mkdir -p $(HOST_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module host_interface_tb -Mdir $(HOST_BUILD)/sim-$(WRAPPERS) -o Vhost_interface_tb \
	  $(HOST_RTL) $(HOST_WRAPPERS) $(HOST_TB) > $(HOST_BUILD)/sim-$(WRAPPERS).log 2>&1 \
	  || { tail -30 $(HOST_BUILD)/sim-$(WRAPPERS).log; exit 1; }

host-test: host-lint $(HOST_BUILD)/sim-$(WRAPPERS)/Vhost_interface_tb
	@for seed in $(HOST_SEEDS); do \
	  $(HOST_BUILD)/sim-$(WRAPPERS)/Vhost_interface_tb +verilator+seed+$$seed > $(HOST_BUILD)/run_$(WRAPPERS)_$$seed.log 2>&1; \
	  grep -E "^(write rate|chip errors|bytes to device|PASS|FAIL)" $(HOST_BUILD)/run_$(WRAPPERS)_$$seed.log; \
	  grep -qx PASS $(HOST_BUILD)/run_$(WRAPPERS)_$$seed.log && ! grep -q FAIL $(HOST_BUILD)/run_$(WRAPPERS)_$$seed.log \
	    || { echo "host-test: seed $$seed failed"; exit 1; }; \
	done

host-faults:
	$(PYTHON) $(HOST_TB_DIR)/plant_faults.py --build $(HOST_BUILD)/faults

# The host interface alone, with the usb side a third above 60 MHz and the
# register and core sides at the 67 MHz aim of the core units.
HOST_TIMING := $(HOST_BUILD)/timing
HOST_AIMS   := clk_usb:80 clk_register:67 clk_core:67

host-timing:
	mkdir -p $(HOST_TIMING)
	for aim in $(HOST_AIMS); do \
	  printf 'ctx.addClock("%s", %s)\n' $${aim%%:*} $${aim##*:}; \
	done > $(HOST_TIMING)/clocks.py
	yosys -q -l $(HOST_TIMING)/synth.log -p "read_slang $(HOST_RTL) rtl/wrappers/fpga/sram_two_port.sv \
	  rtl/wrappers/fpga/sram_dual_clock.sv --top host_interface; \
	  synth_ecp5 -nowidelut -top host_interface; tee -o $(HOST_TIMING)/synth_stat.txt stat; \
	  setattr -unset syn_useioff; write_json $(HOST_TIMING)/host_interface.json"
	status=0; \
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(HOST_TIMING)/host_interface.json \
	  --out-of-context --placer static --pre-pack $(HOST_TIMING)/clocks.py --seed $(SEED) \
	  --report $(HOST_TIMING)/report.json > $(HOST_TIMING)/pnr.log 2>&1 || status=1; \
	for aim in $(HOST_AIMS); do \
	  grep -E "Max frequency for clock +'$${aim%%:*}'" $(HOST_TIMING)/pnr.log | tail -1 | grep . \
	    || { echo "host-timing: no figure for $${aim%%:*}"; status=1; }; \
	done; \
	grep -E "^ERROR" $(HOST_TIMING)/pnr.log; \
	exit $$status

# every usb pin flop must land in its i/o cell with the board pin plan
host-io:
	mkdir -p $(HOST_BUILD)/io
	FPGA_TOP=host_io_top FPGA_CONTEXT=top FPGA_OUTPUT=$(HOST_BUILD)/io \
	FPGA_SOURCES="$(HOST_RTL) rtl/wrappers/fpga/sram_two_port.sv rtl/wrappers/fpga/sram_dual_clock.sv $(HOST_TB_DIR)/host_io_top.sv" \
	  yosys -q -l $(HOST_BUILD)/io/synth.log -c flow/synth.tcl
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(HOST_BUILD)/io/netlist.json --lpf fpga/npu.lpf \
	  --placer static --freq 60 --report $(HOST_BUILD)/io/report.json > $(HOST_BUILD)/io/pnr.log 2>&1 \
	  || { grep ERROR $(HOST_BUILD)/io/pnr.log; exit 1; }
	test $$(grep -c "IOLOGIC component" $(HOST_BUILD)/io/pnr.log) -eq 13 \
	  || { echo "host-io: usb pins without an i/o register"; exit 1; }
	grep "Max frequency for clock.*usb" $(HOST_BUILD)/io/pnr.log | tail -1
