# reset benches at the ports, and the reset assertions against their planted faults

RESET_BUILD := $(BUILD)/reset

.PHONY: reset-test reset-assertion-faults

reset-test:
	$(PYTHON) tb/unit/reset/run_reset.py --build $(RESET_BUILD)/benches

reset-assertion-faults:
	$(PYTHON) tb/unit/reset/run_reset.py --build $(RESET_BUILD)/faults --faults

# the tree in the synthesized image: one first-level register per branch, its second level kept, fanouts
.PHONY: reset-tree

reset-tree: fpga-synth
	$(PYTHON) flow/reset_tree.py $(FPGA_SYNTH)/netlist.json
