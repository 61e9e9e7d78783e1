# Hold repair trial: a layout of release 1.2's RTL with hold repaired on global routes

TRIAL_DIR = $(PROJECT_DIR)/flow/hold_trial
TRIAL_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/hold_trial
TRIAL_LOGS = $(FLOW_BUILD)/logs/asap7/$(TOP)/hold_trial
TRIAL_REPORTS = $(FLOW_BUILD)/reports/asap7/$(TOP)/hold_trial
TRIAL_NETLIST = $(ECO_NETLIST)
ORFS_TRIAL = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TRIAL_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=hold_trial \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) \
    SYNTH_NETLIST_FILES=$(TRIAL_NETLIST) SKIP_REPORT_METRICS=1 \
    -o $(TRIAL_RESULTS)/1_2_yosys.v -o $(TRIAL_RESULTS)/1_2_yosys.sdc

.PHONY: hold-trial-table hold-trial hold-trial-eco hold-trial-stamp hold-trial-clean

# estimate against extraction on release 1.2's layout
TABLE_DB ?= $(FLOW_BUILD)/results/asap7/$(TOP)/eco1/6_final.odb
TABLE_NEAR ?= 40
TABLE_FILE ?= $(TRIAL_REPORTS)/estimate_table.txt

hold-trial-table:
	mkdir -p $(TRIAL_REPORTS)
	$(ORFS_TRIAL) run RUN_SCRIPT=$(TRIAL_DIR)/estimate_table.tcl RUN_LOG_NAME_STEM=estimate_table \
	    TABLE_DB=$(TABLE_DB) TABLE_NEAR=$(TABLE_NEAR) TABLE_FILE=$(TABLE_FILE) > /dev/null
	grep -q "^estimate table: wrote" $(TRIAL_LOGS)/estimate_table.log
	cat $(TABLE_FILE)

# The trial starts again whenever the netlist, the constraints or a layout setting changes. The ECO
# script and the table script are left out, as for the release flow, and so is the derivative's folder.
TRIAL_INPUTS = $(TRIAL_NETLIST) $(wildcard $(PROJECT_DIR)/constraints/*.sdc) \
    $(filter-out $(ECO_SCRIPT) $(TRIAL_DIR) $(BLOCK_FLOW_DIR),$(wildcard $(PROJECT_DIR)/flow/*)) \
    $(filter-out $(TRIAL_DIR)/estimate_table.tcl,$(wildcard $(TRIAL_DIR)/*))

hold-trial-stamp: eco1-synth
	mkdir -p $(TRIAL_RESULTS)
	stamp=$$(cat $(TRIAL_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$stamp" != "$$(cat $(TRIAL_RESULTS)/inputs.sha256 2>/dev/null)" ]; then \
	    echo "hold trial: inputs changed, the layout starts again"; \
	    rm -f $(TRIAL_RESULTS)/*; \
	    rm -rf $(TRIAL_LOGS) $(FLOW_BUILD)/objects/asap7/$(TOP)/hold_trial; \
	    find $(TRIAL_REPORTS) -type f ! -name "estimate_table.txt" -delete 2>/dev/null || true; \
	    cp $(TRIAL_NETLIST) $(TRIAL_RESULTS)/1_2_yosys.v; \
	    cp $(PROJECT_DIR)/constraints/func.sdc $(TRIAL_RESULTS)/1_2_yosys.sdc; \
	    echo $$stamp > $(TRIAL_RESULTS)/inputs.sha256; \
	fi

# layout through detailed routing, then the post-route ECO on it, as for the release flow
TRIAL_ECO_INPUTS = $(TRIAL_RESULTS)/5_2_drt.odb $(ECO_SCRIPT) $(TRIAL_DIR)/config.mk $(PROJECT_DIR)/flow/config.mk \
    $(wildcard $(PROJECT_DIR)/constraints/*.sdc) /opt/signoff/sdc.tcl

hold-trial-eco: hold-trial-stamp
	ROUTE_HOLD_REPAIR_ARGS=-hold_missed_only $(ORFS_TRIAL) $(TRIAL_RESULTS)/5_2_route.odb
	cd $(TRIAL_RESULTS) && \
	if [ "$$(sha256sum < 5_2_route.odb | cut -c1-64)" != "$$(cat 5_2_eco_output.sha256 2>/dev/null)" ]; then \
	    echo "hold trial: new routes from the router, kept as 5_2_drt.odb"; \
	    mv 5_2_route.odb 5_2_drt.odb; \
	fi; \
	stamp=$$(cat $(TRIAL_ECO_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f 5_2_route.odb ] && [ "$$stamp" = "$$(cat 5_2_eco_inputs.sha256 2>/dev/null)" ]; then \
	    echo "hold trial: ECO inputs unchanged, the last ECO stands"; \
	else \
	    rm -f 5_2_route.odb 5_2_eco_output.sha256; \
	    ECO_HOLD_REPAIR_ARGS=-hold_missed_only $(ORFS_TRIAL) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco \
	        > /dev/null && \
	    grep -q "^eco: wrote" $(TRIAL_LOGS)/5_2_eco.log && \
	    sha256sum < 5_2_route.odb | cut -c1-64 > 5_2_eco_output.sha256 && \
	    echo $$stamp > 5_2_eco_inputs.sha256; \
	fi

# fill, the final report and the GDS, with the figures of each repair
hold-trial: hold-trial-eco
	$(ORFS_TRIAL) finish
	grep -h "clock tree:\|RSZ-0032\|RSZ-0046" $(TRIAL_LOGS)/4_1_cts.log
	grep -h "^global route:\|RSZ-0032\|RSZ-0046\|^worst slack\|^tns" $(TRIAL_LOGS)/5_1_grt.log
	grep -h "violations are left\|Number of violations" $(TRIAL_LOGS)/5_2_route.log | tail -1
	grep -h "^eco: [0-9]\|^eco: corner\|^eco: [A-Z][A-Z] \|^eco: nothing\|^eco: after\|^eco: detailed\|^eco: the repair" \
	    $(TRIAL_LOGS)/5_2_eco.log
	ls -l $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/6_final.gds $(TRIAL_RESULTS)/6_final.v $(TRIAL_RESULTS)/6_final.spef

hold-trial-clean:
	rm -rf $(TRIAL_RESULTS) $(TRIAL_LOGS) $(TRIAL_REPORTS) $(FLOW_BUILD)/objects/asap7/$(TOP)/hold_trial
