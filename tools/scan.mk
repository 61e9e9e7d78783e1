# Scan shift simulation of the latest layout netlist

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
LAYOUT_VARIANT ?= base
SCAN_BUILD ?= $(PROJECT_DIR)/build/scan$(BLOCK_SUFFIX)$(if $(filter-out base,$(LAYOUT_VARIANT)),-$(LAYOUT_VARIANT))
SCAN_THREADS ?= 2

# the stage that the flow wrote last, from global placement on, when the chains are stitched
SCAN_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(LAYOUT_VARIANT)
SCAN_STAGES = 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 4_1_cts.odb 4_cts.odb \
    5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb 5_route.odb 6_final.v
SCAN_CANDIDATES = $(wildcard $(addprefix $(SCAN_RESULTS)/,$(SCAN_STAGES)))
SCAN_NETLIST ?= $(if $(SCAN_CANDIDATES),$(shell ls -t $(SCAN_CANDIDATES) | head -1))
SCAN_VERILOG = $(if $(filter %.odb,$(SCAN_NETLIST)),$(SCAN_BUILD)/netlist.v,$(abspath $(SCAN_NETLIST)))

# The kit's models carry RVT names only, so each threshold gets a renamed copy in the build folder.
SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_SRAM_MODELS = $(PROJECT_DIR)/tb/models/fakeram_256x128.sv $(PROJECT_DIR)/tb/models/fakeram7_256x32.sv
SCAN_POPPY = poppy sim --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
    $(addprefix +define+,$(RTL_DEFINES)) \
    $(foreach vt,L R SL,$(foreach model,$(notdir $(SCAN_KIT_MODELS)),-v $(SCAN_BUILD)/cells/$(vt)_$(model))) \
    $(addprefix -v ,$(SCAN_SRAM_MODELS)) --top scan_shift_tb $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv

# netlist, cell models and the traced chains
define scan_prepare
	@test -n "$(SCAN_NETLIST)" || { echo "scan: no netlist or database of a placed stage in $(SCAN_RESULTS)"; exit 1; }
	@test -f "$(SCAN_NETLIST)" || { echo "scan: $(SCAN_NETLIST) does not exist"; exit 1; }
	@echo "scan: netlist from $(SCAN_NETLIST)"
	mkdir -p $(SCAN_BUILD)/cells
	$(if $(filter %.odb,$(SCAN_NETLIST)),cd $(SCAN_BUILD) && SCAN_ODB=$(abspath $(SCAN_NETLIST)) SCAN_VERILOG=$(SCAN_VERILOG) \
	    /usr/local/bin/laypnr -threads $(SCAN_THREADS) -exit $(PROJECT_DIR)/tests/scan/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; })
	@for vt in L R SL; do for model in $(SCAN_KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_BUILD)/cells/$${vt}_$$(basename $$model); done; done
	python3 $(PROJECT_DIR)/tests/scan/scan_chains.py trace $(SCAN_VERILOG) --expect $(SCAN_BUILD)/chains.txt \
	    > $(SCAN_BUILD)/trace.log || { grep -E "FAIL|netlist" $(SCAN_BUILD)/trace.log; exit 1; }
	tail -1 $(SCAN_BUILD)/trace.log
endef

.PHONY: scan-sim scan-sim-selftest

# shift through every chain
scan-sim:
	$(scan_prepare)
	cd $(SCAN_BUILD) && $(SCAN_POPPY) $(SCAN_VERILOG) +expect=$(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/scan_sim.log 2>&1 \
	    || { grep -E "^scan: chain .*FAIL|carries|error|FATAL|SCAN" $(SCAN_BUILD)/scan_sim.log | head -40; exit 1; }
	grep -E "^scan: chain|^SCAN" $(SCAN_BUILD)/scan_sim.log
	grep -q "^SCAN PASS" $(SCAN_BUILD)/scan_sim.log

# A copy with chains 3 and 7 swapped at their middle and chain 12 cut must fail the trace, and must fail
# the shift on exactly those chains, each with the right diagnosis.
scan-sim-selftest:
	$(scan_prepare)
	python3 $(PROJECT_DIR)/tests/scan/scan_chains.py break $(SCAN_VERILOG) --swap 3 7 --cut 12 --output $(SCAN_BUILD)/broken.v
	if python3 $(PROJECT_DIR)/tests/scan/scan_chains.py trace $(SCAN_BUILD)/broken.v --expect $(SCAN_BUILD)/broken_chains.txt \
	    > $(SCAN_BUILD)/broken_trace.log; then echo "scan-sim-selftest: the trace passed the broken copy"; exit 1; fi
	grep FAIL $(SCAN_BUILD)/broken_trace.log
	cd $(SCAN_BUILD) && if $(SCAN_POPPY) $(SCAN_BUILD)/broken.v +expect=$(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/broken_sim.log 2>&1; then \
	    echo "scan-sim-selftest: the shift passed the broken copy"; exit 1; fi
	grep -E "FAIL|carries" $(SCAN_BUILD)/broken_sim.log
	test "$$(grep -c '^scan: chain.* FAIL$$' $(SCAN_BUILD)/broken_sim.log)" = 3
	grep -q "^scan: chain  3 carries scan_in\[7\]" $(SCAN_BUILD)/broken_sim.log
	grep -q "^scan: chain  7 carries scan_in\[3\]" $(SCAN_BUILD)/broken_sim.log
	grep -q "^scan: chain 12 carries no scan input" $(SCAN_BUILD)/broken_sim.log
	@echo "scan-sim-selftest: the broken copy failed as it should"
