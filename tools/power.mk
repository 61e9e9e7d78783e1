# Activity windows for power, simulated in poppy

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 4
LAYOUT_VARIANT ?= base
POWER_BUILD ?= $(PROJECT_DIR)/build/power$(BLOCK_SUFFIX)-$(LAYOUT_VARIANT)
POWER_NETLIST ?= $(FLOW_BUILD)/results/asap7/$(TOP)/$(LAYOUT_VARIANT)/6_final.v

# Layouts after release 1.0 carry ECO 1, so they run the testbench of its patched copy.
POWER_TREE = $(if $(filter base,$(LAYOUT_VARIANT)),,eco1-tree)
POWER_TB ?= $(if $(filter base,$(LAYOUT_VARIANT)),$(PROJECT_DIR)/tb,$(PROJECT_DIR)/build/eco1/tree/tb)
POWER_MODELS = $(PROJECT_DIR)/tb/models/fakeram_256x128.sv $(PROJECT_DIR)/tb/models/fakeram7_256x32.sv
POWER_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_POPPY = cd $(POWER_BUILD) && poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) -nospecify $(addprefix +define+,$(RTL_DEFINES)) \
    $$(for model in cells/*.v; do echo -v $$model; done) $(addprefix -v ,$(POWER_MODELS)) -I $(POWER_TB)

# poppy writes escaped instance names without their backslash (u_tx_merge/_15280_), which the timer
# reads as a path through hierarchy. The dividers and brackets of every scope name in the header are
# escaped, so each scope names one instance of the flat netlist.
define power_vcd_names
	lines=$$(grep -n -m1 '^\$$enddefinitions' $(1) | cut -d: -f1); \
	[ -n "$$lines" ] || { echo "power: no VCD header in $(1)"; exit 1; }; \
	{ head -n $$lines $(1) | sed -E '/^\$$scope module /s/([][\/])/\\\1/g'; tail -n +$$((lines + 1)) $(1); } > $(2); \
	rm -f $(1)
endef

.PHONY: power-idle-sim power-load-sim power-run-sim

# The kit's models carry RVT names only, so each threshold gets a renamed copy.
$(POWER_BUILD)/cells/copied: $(POWER_KIT_MODELS)
	mkdir -p $(POWER_BUILD)/cells
	for vt in L R SL; do for model in $(POWER_KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(POWER_BUILD)/cells/$${vt}_$$(basename $$model); done; done
	touch $@

power-idle-sim: $(POWER_BUILD)/idle.vcd

power-load-sim: $(POWER_BUILD)/load.vcd

power-run-sim: $(POWER_BUILD)/run.vcd.gz

# link up, then 3,000 cycles of idles and the peer's repeated ACKs
$(POWER_BUILD)/idle.vcd: $(POWER_NETLIST) $(PROJECT_DIR)/tests/power/tarazed_llr_idle_tb.sv $(POWER_MODELS) \
    $(wildcard $(POWER_TB)/*.sv) $(POWER_BUILD)/cells/copied | $(POWER_TREE)
	@echo "power: idle window of $(POWER_NETLIST)"
	@started=$$(date +%s); \
	$(POWER_POPPY) --top tarazed_llr_idle_tb $(POWER_NETLIST) $(PROJECT_DIR)/tests/power/tarazed_llr_idle_tb.sv \
	    +window=3000 +vcd=idle_raw.vcd > $(POWER_BUILD)/idle_sim.log 2>&1 \
	    || { tail -30 $(POWER_BUILD)/idle_sim.log; exit 1; }; \
	grep -E "^idle|^IDLE|link up|window" $(POWER_BUILD)/idle_sim.log; \
	grep -q "^IDLE PASS" $(POWER_BUILD)/idle_sim.log || { echo "power: the idle window failed"; exit 1; }; \
	echo "power: idle simulation took $$(( $$(date +%s) - started )) s"
	@$(call power_vcd_names,$(POWER_BUILD)/idle_raw.vcd,$@)

# the testbench's own workload run, dumped over its third throughput window (short frames both ways)
$(POWER_BUILD)/load.vcd: $(POWER_NETLIST) $(PROJECT_DIR)/tests/power/tarazed_llr_load_window.sv $(POWER_MODELS) \
    $(wildcard $(POWER_TB)/*.sv) $(POWER_BUILD)/cells/copied | $(POWER_TREE)
	@echo "power: workload run of $(POWER_NETLIST) with the testbench of $(POWER_TB)"
	@started=$$(date +%s); \
	$(POWER_POPPY) --top tarazed_llr_load_window $(POWER_NETLIST) $(POWER_TB)/tarazed_llr_tb.sv \
	    $(PROJECT_DIR)/tests/power/tarazed_llr_load_window.sv +test=workload +load_window=3 +vcd=load_raw.vcd \
	    > $(POWER_BUILD)/load_sim.log 2>&1 || { tail -30 $(POWER_BUILD)/load_sim.log; exit 1; }; \
	grep -E "^load|^LOAD|window|^[0-9]+: (link live|short frames)" $(POWER_BUILD)/load_sim.log; \
	grep -q "^LOAD PASS" $(POWER_BUILD)/load_sim.log || { echo "power: the workload window failed"; exit 1; }; \
	echo "power: workload simulation took $$(( $$(date +%s) - started )) s"
	@$(call power_vcd_names,$(POWER_BUILD)/load_raw.vcd,$@)

# the whole workload run, as the sign-off command takes it
# A whole run is too large to keep as plain text, so the dump goes through a pipe, has its names escaped
# on the way and is stored compressed. If the simulator stops before it opens the pipe, opening the pipe
# here ends the reader.
$(POWER_BUILD)/run.vcd.gz: $(POWER_NETLIST) $(PROJECT_DIR)/tests/power/tarazed_llr_load_window.sv $(POWER_MODELS) \
    $(wildcard $(POWER_TB)/*.sv) $(POWER_BUILD)/cells/copied | $(POWER_TREE)
	@echo "power: whole workload run of $(POWER_NETLIST) with the testbench of $(POWER_TB)"
	@started=$$(date +%s); rm -f $(POWER_BUILD)/run.fifo $@; mkfifo $(POWER_BUILD)/run.fifo; \
	( sed -E '/^\$$scope module /s/([][\/])/\\\1/g' < $(POWER_BUILD)/run.fifo | gzip -1 > $@.part ) & \
	$(POWER_POPPY) --top tarazed_llr_load_window $(POWER_NETLIST) $(POWER_TB)/tarazed_llr_tb.sv \
	    $(PROJECT_DIR)/tests/power/tarazed_llr_load_window.sv +test=workload +load_window=0 +vcd=run.fifo \
	    > $(POWER_BUILD)/run_sim.log 2>&1; status=$$?; \
	sh -c 'exec 3<>$(POWER_BUILD)/run.fifo'; wait; rm -f $(POWER_BUILD)/run.fifo; \
	grep -E "^load|BENCH|^test" $(POWER_BUILD)/run_sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(POWER_BUILD)/run_sim.log; then \
	    tail -20 $(POWER_BUILD)/run_sim.log; echo "power: the workload run failed"; rm -f $@.part; exit 1; fi; \
	mv $@.part $@; \
	echo "power: workload simulation took $$(( $$(date +%s) - started )) s"
