# line coverage of the rtl by the top-level testbench, and the netlist smoke test

COVERAGE_BUILD     := $(BUILD)/coverage
COVERAGE_THRESHOLD ?= 90
COVERAGE_JOBS      ?= 4
COVERAGE_BINARY    := $(COVERAGE_BUILD)/tb/fpga/tb_top
COVERAGE_RUNS      := $(COVERAGE_BUILD)/tb/runs/fpga

# tb.mk is read after this file, so its lists only serve in recipes
COVERAGE_TB_SOURCES := $(wildcard fpga/*.sv tb/*.sv tb/*.svh tb/models/*.sv tb/fpga_models/*.sv tb/assertions/*.sv)

.PHONY: coverage coverage-build coverage-report netlist-smoke netlist-smoke-build netlist-source-check

# coverage build
# Only rtl/ and the fpga top are instrumented. Counting testbench lines would
# slow every run and is removed from the report anyway.
coverage-build: $(COVERAGE_BINARY)

$(COVERAGE_BINARY): $(RTL_FILES) $(COVERAGE_TB_SOURCES) mk/tb.mk mk/coverage.mk
	mkdir -p $(COVERAGE_BUILD)/tb/fpga
	printf '`verilator_config\ncoverage_off -file "*/tb/*"\ncoverage_off -file "tb/*"\n' \
	  > $(COVERAGE_BUILD)/tb/testbench_off.vlt
	$(TB_VERILATOR) --coverage-line --top-module tb_top -Mdir $(COVERAGE_BUILD)/tb/fpga/obj -o ../tb_top \
	  $(COVERAGE_BUILD)/tb/testbench_off.vlt $(RTL_FILES) $(TB_FPGA_FILES) $(TB_FILES) $(TB_ASSERTIONS) \
	  > $(COVERAGE_BUILD)/tb/fpga/build.log 2>&1 \
	  || (tail -40 $(COVERAGE_BUILD)/tb/fpga/build.log; exit 1)

# every case of tb-test, one coverage file per run
# The cases are run first and the report is written even when one fails, so
# that a failing case and a low figure are both seen in one pass.
coverage: coverage-build
	rm -rf $(COVERAGE_BUILD)/stress $(COVERAGE_RUNS)
	$(PYTHON) tb/stress_cases.py --out $(COVERAGE_BUILD)/stress $(TB_STRESS_SOURCES) > /dev/null
	status=0; \
	$(PYTHON) tb/run_cases.py --build $(COVERAGE_BUILD) --wrappers fpga --no-build --jobs $(COVERAGE_JOBS) \
	  tests/cases/*/ $(COVERAGE_BUILD)/stress/*/ || status=1; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	exit $$status

coverage-report:
	$(PYTHON) flow/coverage.py --runs $(COVERAGE_RUNS) --out $(COVERAGE_BUILD)/report \
	  --threshold $(COVERAGE_THRESHOLD) tests/cases/*/ $(COVERAGE_BUILD)/stress/*/

# netlist smoke test
# The synthesized image is written back as Verilog and run in tb_top through
# a shim that stands in for the subsystem hierarchy the testbench probes.
NETLIST_BUILD    := $(COVERAGE_BUILD)/netlist
NETLIST_CASE     ?= tests/cases/odd_5x7
NETLIST_CELLS    := $(shell yosys-config --datdir)/ecp5/cells_sim.v
NETLIST_MODELS   := tb/fpga_models/DP16KD.sv tb/fpga_models/EHXPLLL.sv tb/fpga_models/DCCA.sv tb/fpga_models/ODDRX1F.sv \
                    tb/netlist/MULT18X18D.sv tb/netlist/TRELLIS_IO.sv
NETLIST_OPTIMIZE ?= -O1
NETLIST_CXX      ?= -O0
NETLIST_TIMEOUT  ?= 1800
NETLIST_SOURCE   := $(BUILD)/fpga/synth-latest/netlist.json

# synth-latest can point back to an older synthesis, so the link target is
# recorded and a change of it converts the netlist again
$(NETLIST_BUILD)/source.txt: netlist-source-check
	mkdir -p $(NETLIST_BUILD)
	readlink -f $(NETLIST_SOURCE) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(NETLIST_BUILD)/netlist.v: $(NETLIST_BUILD)/source.txt tb/netlist/netlist_probes.py
	test -f $(NETLIST_SOURCE) || (echo "no $(NETLIST_SOURCE), run make fpga-synth"; exit 1)
	$(PYTHON) tb/netlist/netlist_probes.py $(NETLIST_SOURCE) $(NETLIST_BUILD)/netlist_probes.svh
	yosys -q -l $(NETLIST_BUILD)/convert.log -p "read_json $(NETLIST_SOURCE); rename npu_fpga_top npu_fpga_netlist; \
	  write_verilog -noattr $@.partial"
	mv $@.partial $@

# The installed library declares DP16KD as an empty black box, and its
# TRELLIS_IO tests T against z, which Verilator cannot build. Both are left
# out of the library here and the models in tb/ are compiled instead.
$(NETLIST_BUILD)/ecp5_cells.v: $(NETLIST_CELLS) tb/netlist/cell_library.py
	mkdir -p $(NETLIST_BUILD)
	$(PYTHON) tb/netlist/cell_library.py $< $@ --drop DP16KD --drop TRELLIS_IO

$(NETLIST_BUILD)/tb_top: $(NETLIST_BUILD)/netlist.v $(NETLIST_BUILD)/ecp5_cells.v tb/netlist/npu_fpga_top.sv \
                         $(NETLIST_MODELS) $(COVERAGE_TB_SOURCES) mk/coverage.mk
	cd $(NETLIST_BUILD) && /usr/bin/time -f %e -o build.seconds \
	  verilator --binary --timing $(NETLIST_OPTIMIZE) -MAKEFLAGS OPT_FAST=$(NETLIST_CXX) -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
	  -Wno-UNOPTFLAT -Wno-PINMISSING \
	  --timescale 1ns/1ps -I$(CURDIR)/tb -I. --top-module tb_top -Mdir obj -o ../tb_top \
	  $(CURDIR)/rtl/npu_pkg.sv $(CURDIR)/$(NETLIST_BUILD)/netlist.v $(CURDIR)/$(NETLIST_BUILD)/ecp5_cells.v \
	  $(addprefix $(CURDIR)/,$(NETLIST_MODELS) tb/netlist/npu_fpga_top.sv $(TB_FILES)) > build.log 2>&1 \
	  || (tail -40 build.log; exit 1)

netlist-smoke-build: $(NETLIST_BUILD)/tb_top

# taps are left unconnected in the image and removed by synthesis, so the
# case runs without its taps lines and is judged through the pins alone
netlist-smoke: fpga-synth
	$(MAKE) --no-print-directory netlist-smoke-build
	rm -rf $(NETLIST_BUILD)/case $(NETLIST_BUILD)/run
	$(PYTHON) tb/netlist/strip_taps.py $(NETLIST_CASE) $(NETLIST_BUILD)/case
	mkdir -p $(NETLIST_BUILD)/run
	cd $(NETLIST_BUILD)/run && /usr/bin/time -f %e -o seconds timeout $(NETLIST_TIMEOUT) \
	  ../tb_top +case=$(CURDIR)/$(NETLIST_BUILD)/case +timeout_us=2000 > log.txt 2>&1; status=$$?; \
	  grep -E "ERROR|MISMATCH|CASE|core cycles|match" log.txt | head -40; \
	  echo "netlist run: $$(cat seconds) s"; \
	  test $$status -eq 0 && grep -q "^CASE PASS" log.txt
