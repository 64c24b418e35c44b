# top-level make; each area keeps its rules in mk/
BUILD      ?= build
WRAPPERS   ?= fpga
PYTHON     ?= python3

RTL_PACKAGE := rtl/npu_pkg.sv
RTL_UNITS   := $(sort $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv rtl/*/*.sv)))
RTL_FILES    = $(RTL_PACKAGE) $(RTL_UNITS) $(sort $(wildcard rtl/wrappers/$(WRAPPERS)/*.sv))

# every area writes its logs straight into its own build folder
BUILD_AREAS := front back memory host control fpga tb model coverage netlist
$(shell mkdir -p $(addprefix $(BUILD)/,$(BUILD_AREAS)))

.PHONY: all test full
all: test

include $(sort $(wildcard mk/*.mk))
