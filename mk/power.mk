# Power at TT from simulated activity windows

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
LAYOUT_VARIANT ?= base
POWER_BUILD ?= $(PROJECT_DIR)/build/power$(BLOCK_SUFFIX)-$(LAYOUT_VARIANT)
POWER_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(LAYOUT_VARIANT)
POWER_LIMITS ?= $(PROJECT_DIR)/$(BLOCK_LIMITS)
POWER_TIMER = FLOW_HOME=$(FLOW_HOME) NETLIST=$(POWER_RESULTS)/6_final.v SPEF=$(POWER_RESULTS)/6_final.spef \
    SDC=$(PROJECT_DIR)/constraints/func.sdc LIMITS=$(POWER_LIMITS)

.PHONY: power power-idle power-load power-run power-selftest

power: power-idle power-load

# link up with idles and the peer's ACKs alone
power-idle: $(POWER_BUILD)/idle.vcd
	@started=$$(date +%s); \
	$(POWER_TIMER) WINDOW=idle VCD=$< VCD_SCOPE=tarazed_llr_idle_tb/dut REPORT=$(POWER_BUILD)/power_idle.txt \
	    sta -no_splash -exit $(PROJECT_DIR)/scripts/power.tcl > $(POWER_BUILD)/power_idle.log 2>&1; \
	status=$$?; grep "^power" $(POWER_BUILD)/power_idle.log; \
	echo "power: idle power took $$(( $$(date +%s) - started )) s"; \
	[ $$status -eq 0 ] && grep -q "^power: pass" $(POWER_BUILD)/power_idle.log

# a full-load window of the workload run
power-load: $(POWER_BUILD)/load.vcd
	@started=$$(date +%s); \
	$(POWER_TIMER) WINDOW=load VCD=$< VCD_SCOPE=tarazed_llr_load_window/bench/dut REPORT=$(POWER_BUILD)/power_load.txt \
	    sta -no_splash -exit $(PROJECT_DIR)/scripts/power.tcl > $(POWER_BUILD)/power_load.log 2>&1; \
	status=$$?; grep "^power" $(POWER_BUILD)/power_load.log; \
	echo "power: load power took $$(( $$(date +%s) - started )) s"; \
	[ $$status -eq 0 ] && grep -q "^power: pass" $(POWER_BUILD)/power_load.log

# The idle window read under the testbench's scope instead of the block's matches no pin, so the
# script must stop at its annotation check.
power-selftest: $(POWER_BUILD)/idle.vcd
	@if $(POWER_TIMER) WINDOW=idle VCD=$< VCD_SCOPE=tarazed_llr_idle_tb REPORT=$(POWER_BUILD)/power_selftest.txt \
	        sta -no_splash -exit $(PROJECT_DIR)/scripts/power.tcl > $(POWER_BUILD)/power_selftest.log 2>&1; then \
	    echo "power self-test: FAIL, the script passed on a window under the wrong scope"; exit 1; \
	fi; \
	grep -q "^power: FAIL in the idle window, activity on only [0-9.]* % of the pins" $(POWER_BUILD)/power_selftest.log \
	    || { echo "power self-test: FAIL, the script stopped for another reason"; tail -3 $(POWER_BUILD)/power_selftest.log; exit 1; }; \
	grep "^power: FAIL" $(POWER_BUILD)/power_selftest.log; \
	echo "power self-test: pass, the script fails on a window under the wrong scope"

# the whole workload run, for comparison with the sign-off command's figure
power-run: $(POWER_BUILD)/run.vcd.gz
	@started=$$(date +%s); \
	$(POWER_TIMER) WINDOW=run VCD=$< VCD_SCOPE=tarazed_llr_load_window/bench/dut REPORT=$(POWER_BUILD)/power_run.txt \
	    sta -no_splash -exit $(PROJECT_DIR)/scripts/power.tcl > $(POWER_BUILD)/power_run.log 2>&1; \
	status=$$?; grep "^power" $(POWER_BUILD)/power_run.log; \
	echo "power: run power took $$(( $$(date +%s) - started )) s"; \
	[ $$status -eq 0 ] && grep -q "^power: pass" $(POWER_BUILD)/power_run.log
