# Simulation targets

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD ?= $(PROJECT_DIR)/build/sim
SIM_THREADS ?= 4

SIM_DESIGN ?= $(PROJECT_DIR)/design.json
SIM_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN))
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
POPPY = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) -v $(SIM_CELLS)

.PHONY: xcheck xcheck-selftest

# no control output unknown after both resets
xcheck:
	mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(POPPY) --top tarazed_llr_xcheck $(SIM_MODELS) $(SIM_RTL) \
	    tests/xcheck/tarazed_llr_xcheck.sv > $(SIM_BUILD)/xcheck.log 2>&1 \
	    || { tail -30 $(SIM_BUILD)/xcheck.log; exit 1; }
	grep -E "^XCHECK" $(SIM_BUILD)/xcheck.log
	grep -q "^XCHECK PASS" $(SIM_BUILD)/xcheck.log

# the same check without resets must fail
xcheck-selftest:
	mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && if $(POPPY) --top tarazed_llr_xcheck $(SIM_MODELS) $(SIM_RTL) \
	    tests/xcheck/tarazed_llr_xcheck.sv +skip_reset > $(SIM_BUILD)/xcheck_selftest.log 2>&1; then \
	    echo "xcheck-selftest: the check passed without resets"; exit 1; \
	else grep -E "XCHECK FAIL" $(SIM_BUILD)/xcheck_selftest.log; echo "xcheck-selftest: failed as it should"; fi
