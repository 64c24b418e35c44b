# boundary link bench at every width the subsystem uses, and its checks against bad copies of the link

BOUNDARY_BUILD := $(BUILD)/boundary

.PHONY: boundary-test boundary-faults link-assertion-faults

boundary-test:
	$(PYTHON) tb/unit/boundary/run_boundary.py --build $(BOUNDARY_BUILD)/benches

boundary-faults:
	$(PYTHON) tb/unit/boundary/run_boundary.py --build $(BOUNDARY_BUILD)/faults --faults

# copies of the rtl whose links to the bridge are not cleared with the fifo port behind them
link-assertion-faults: tb-stress-cases
	$(PYTHON) tb/link_faults.py --build $(BOUNDARY_BUILD)/link-faults --stress $(TB_BUILD)/stress
