# Area and power recovery on the routed layout of release 1.2 (release 1.3)

include $(PROJECT_DIR)/eco/recover.mk

RECOVER_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/recover
RECOVER_LOGS = $(FLOW_BUILD)/logs/asap7/$(TOP)/recover
ORFS_RECOVER = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 FLOW_VARIANT=recover

# The post-route ECO after the recovery keeps every cell in its footprint, as in ECO 1, and pads the
# endpoints that routing left under the recovery's hold floor.
RECOVER_ECO = ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RECOVER_HOLD_FLOOR) \
    ECO_DESIGN_REPAIR_ARGS="-match_cell_footprint" \
    ECO_SETUP_REPAIR_ARGS="-sequence vt_swap -match_cell_footprint -skip_last_gasp" \
    ECO_HOLD_REPAIR_ARGS="-hold_missed_only -match_cell_footprint"

RECOVER_INPUTS = $(ECO_RESULTS)/6_final.odb $(PROJECT_DIR)/eco/recover.tcl $(PROJECT_DIR)/eco/recover.mk $(RECOVER_HOLD_PAD_FILE) \
    $(PROJECT_DIR)/eco/refill.tcl $(ECO_SCRIPT) $(PROJECT_DIR)/flow/config.mk \
    $(wildcard $(PROJECT_DIR)/constraints/*.sdc) /opt/signoff/sdc.tcl

.PHONY: recover recover-clean

# the recovery, the post-route ECO, fill, the final report and the GDS
recover: eco1
	mkdir -p $(RECOVER_RESULTS)
	stamp=$$(cat $(RECOVER_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$stamp" = "$$(cat $(RECOVER_RESULTS)/inputs.sha256 2>/dev/null)" ] && [ -f $(RECOVER_RESULTS)/6_final.gds ]; then \
	    echo "recover: inputs unchanged, the last recovery stands"; \
	else \
	    rm -f $(RECOVER_RESULTS)/* && \
	    cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_route.sdc $(RECOVER_RESULTS)/ && \
	    $(ORFS_RECOVER) run RUN_SCRIPT=$(PROJECT_DIR)/eco/recover.tcl RUN_LOG_NAME_STEM=5_2_recover \
	        RECOVER_START_DB=$(ECO_RESULTS)/6_final.odb && \
	    $(ORFS_RECOVER) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco $(RECOVER_ECO) && \
	    $(ORFS_RECOVER) run RUN_SCRIPT=$(PROJECT_DIR)/eco/refill.tcl RUN_LOG_NAME_STEM=5_3_refill && \
	    $(ORFS_RECOVER) do-5_route do-finish do-gds && \
	    echo $$stamp > $(RECOVER_RESULTS)/inputs.sha256 || exit 1; \
	fi
	grep -h "^recover: " $(RECOVER_LOGS)/5_2_recover.log
	grep -h "^eco: corner\|^eco: [A-Z][A-Z] \|^eco: nothing\|^eco: after\|^eco: detailed\|^eco: the repair" $(RECOVER_LOGS)/5_2_eco.log
	grep -h "^refill:" $(RECOVER_LOGS)/5_3_refill.log
	ls -l $(RECOVER_RESULTS)/6_final.def $(RECOVER_RESULTS)/6_final.gds $(RECOVER_RESULTS)/6_final.v

recover-clean:
	rm -rf $(RECOVER_RESULTS) $(RECOVER_LOGS)
