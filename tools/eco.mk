# Functional ECO 1 on the routed layout of release 1.0

ECO_DIR = $(PROJECT_DIR)/build/eco1
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCH = $(PROJECT_DIR)/eco/eco1.patch
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/eco1
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/$(TOP)/eco1
ECO_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)

# The variant shares the flow's settings. The timing ECO keeps every start cell in its place: it may swap a
# cell for one of the same footprint, and add cells.
ORFS_ECO = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 FLOW_VARIANT=eco1
ECO1_SETUP_MARGIN ?= 45
# release 1.0's worst hold at TT in functional mode, as the ECO's extraction reads it, and a little more
ECO1_HOLD_FLOOR ?= func_TT 16.5
ECO1_TIMING = ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
    ECO_DESIGN_REPAIR_ARGS="-match_cell_footprint" \
    ECO_SETUP_REPAIR_ARGS="-sequence vt_swap -match_cell_footprint -skip_last_gasp" \
    ECO_HOLD_REPAIR_ARGS="-hold_missed_only -match_cell_footprint" ECO_HOLD_FLOOR="$(ECO1_HOLD_FLOOR)"

.PHONY: eco1-tree eco1-synth eco1 eco1-clean

# patched copy of the frozen tree
# It is made again whenever the patch or a file of the project changes.
eco1-tree:
	mkdir -p $(ECO_DIR)
	cd $(PROJECT_DIR) && stamp=$$( (git ls-files -z | xargs -0 cat; cat $(ECO_PATCH)) | sha256sum | cut -c1-64); \
	if [ "$$stamp" != "$$(cat $(ECO_DIR)/tree.sha256 2>/dev/null)" ] || [ ! -d $(ECO_TREE) ]; then \
	    rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) && \
	    git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE) && \
	    patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH) && \
	    python3 scripts/eco_design.py $(ECO_TREE)/design.json build/eco1/tree $(ECO_DESIGN) && \
	    echo $$stamp > $(ECO_DIR)/tree.sha256 && echo "eco1: patch applied to a copy in build/eco1/tree"; \
	else echo "eco1: the patched copy is up to date"; fi

# synthesis of the patched RTL, the reference for equivalence
eco1-synth: eco1-tree
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(PROJECT_DIR) && stamp=$$(cat $(ECO_RTL) constraints/func.sdc tools/synth.tcl | sha256sum | cut -c1-64); \
	if [ "$$stamp" != "$$(cat $(ECO_SYNTH_DIR)/inputs.sha256 2>/dev/null)" ] || [ ! -f $(ECO_NETLIST) ]; then \
	    NUM_CORES=$(FLOW_THREADS) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc $(ECO_RTL) \
	        > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	    echo $$stamp > $(ECO_SYNTH_DIR)/inputs.sha256; \
	fi
	grep -E "synth:|FLOW-04|^cells|^registers|^area|slack" $(ECO_SYNTH_DIR)/synth.log

# the ECO on the routed database: the change, the timing ECO, fill, the final report and the GDS
ECO1_INPUTS = $(RESULTS)/6_final.odb $(PROJECT_DIR)/eco/eco1.tcl $(PROJECT_DIR)/eco/refill.tcl $(ECO_SCRIPT) \
    $(PROJECT_DIR)/flow/config.mk $(wildcard $(PROJECT_DIR)/constraints/*.sdc) /opt/signoff/sdc.tcl

eco1: route eco1-synth
	mkdir -p $(ECO_RESULTS)
	stamp=$$(cat $(ECO1_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$stamp" = "$$(cat $(ECO_RESULTS)/inputs.sha256 2>/dev/null)" ] && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	    echo "eco1: inputs unchanged, the last ECO stands"; \
	else \
	    rm -f $(ECO_RESULTS)/* && \
	    cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc $(ECO_RESULTS)/ && \
	    $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_2_eco1 ECO_BASE_DB=$(RESULTS)/6_final.odb && \
	    $(ORFS_ECO) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco $(ECO1_TIMING) && \
	    $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/eco/refill.tcl RUN_LOG_NAME_STEM=5_3_refill && \
	    $(ORFS_ECO) do-5_route do-finish do-gds && \
	    echo $$stamp > $(ECO_RESULTS)/inputs.sha256 || exit 1; \
	fi
	grep -h "^eco1: [0-9]\|^eco1: detailed\|^eco1: .* antenna" $(ECO_LOGS)/5_2_eco1.log
	grep -h "^eco: corner\|^eco: [A-Z][A-Z] \|^eco: nothing\|^eco: after\|^eco: detailed\|^eco: the repair" $(ECO_LOGS)/5_2_eco.log
	grep -h "^refill:" $(ECO_LOGS)/5_3_refill.log
	ls -l $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v

eco1-clean:
	rm -rf $(ECO_DIR) $(ECO_RESULTS) $(ECO_LOGS)

# counter saturation cases in the simulator, on the patched copy
# The bench deposits counts near the top and forces event inputs inside the design, which the sign-off
# command's benches may not do, so it runs here. On the frozen RTL it must fail.
ECO1_CASES = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) -v $(SIM_CELLS) $(SIM_MODELS) \
    -Ibuild/eco1/tree/tb --top llr_counter_top_tb
ECO1_BENCH = build/eco1/tree/tb/llr_counter_top_tb.sv

.PHONY: eco1-cases eco1-cases-frozen

eco1-cases: eco1-tree
	mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(ECO1_CASES) $(ECO_RTL) $(ECO1_BENCH) +group=all > $(SIM_BUILD)/eco1_cases.log 2>&1 \
	    || { grep -E "ERROR|BENCH" $(SIM_BUILD)/eco1_cases.log | head -20; exit 1; }
	grep -c "deposited" $(SIM_BUILD)/eco1_cases.log | sed 's/^/eco1-cases: deposits /'
	grep -E "^BENCH" $(SIM_BUILD)/eco1_cases.log
	grep -q "^BENCH PASS" $(SIM_BUILD)/eco1_cases.log && ! grep -q "BENCH FAIL\|^ERROR" $(SIM_BUILD)/eco1_cases.log

eco1-cases-frozen: eco1-tree
	mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(ECO1_CASES) $(SIM_RTL) $(ECO1_BENCH) +group=all > $(SIM_BUILD)/eco1_cases_frozen.log 2>&1 || true
	grep -m8 "^ERROR" $(SIM_BUILD)/eco1_cases_frozen.log || true
	if grep -q "^BENCH FAIL" $(SIM_BUILD)/eco1_cases_frozen.log; then \
	    grep "^BENCH FAIL" $(SIM_BUILD)/eco1_cases_frozen.log; echo "eco1-cases-frozen: failed on the frozen RTL as it should"; \
	else echo "eco1-cases-frozen: the cases did not fail on the frozen RTL"; exit 1; fi
