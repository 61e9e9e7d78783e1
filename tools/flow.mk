# Synthesis, layout and equivalence targets

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/mk/block.mk
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
# Layouts repeat exactly only at one thread count, and the recorded checksums are of six.
FLOW_THREADS ?= 6
export PROJECT_DIR FLOW_HOME

# RTL files, from the block's design description
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(DESIGN_JSON))

SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/base
PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $(PLATFORM_LIBS)/asap7sc7p5t_*_RVT_SS_nldm_*.lib* $(PLATFORM_LIBS)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)
SRAM_LIBS = $(PLATFORM_LIBS)/fakeram_256x128.lib $(PLATFORM_LIBS)/fakeram7_256x32.lib

# The flow takes gatesyn's netlist in place of its own synthesis, and -o keeps make from rebuilding it.
ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) \
    SYNTH_NETLIST_FILES=$(NETLIST) SKIP_REPORT_METRICS=1 $(ORFS_BLOCK) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and its later setup repair
# reshapes the tree. On the derivative's first layouts the registers spread over 52 ps at SS, with the
# SRAMs 40 to 55 ps ahead of them, so its tree is held to 25 ps. Its buffers come from the layout
# settings (set_cts_config in the hook before the tree).
CTS_BLOCK_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25

# The derivative's SRAM clocks are timed against their registers on the placement estimate, where the
# flow's own wire values left the extraction 1 to 10 ps off, so its estimates follow the extraction rules
# (estimate_rules.tcl).
# Its floorplan gives single nets a range of routing layers (net_layers.tcl).
ORFS_BLOCK = $(if $(RTL_DEFINES),CTS_ARGS="$(CTS_BLOCK_ARGS)" LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/estimate_rules.tcl \
    NET_LAYERS_TCL=$(PROJECT_DIR)/tools/net_layers.tcl)
LAYPNR = /usr/local/bin/laypnr -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place eco route ci-flow eqcheck hold-table flow-clean FORCE

# synthesis
# The derivative passes its top and define to the script; the released block takes the script's defaults.
SYNTH_BLOCK = $(if $(RTL_DEFINES),TOP=$(TOP) RTL_DEFINES="$(RTL_DEFINES)")

$(NETLIST): $(RTL_FILES) $(PROJECT_DIR)/$(DESIGN_JSON) $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTH_BLOCK) NUM_CORES=$(FLOW_THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "synth:|FLOW-04|^cells|^registers|^area|slack" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# The flow's own make goes by dates and is told that the netlist is old, so the stages after synthesis
# start again here whenever the content of the netlist, the constraints or the layout settings changes.
# The ECO script is left out, since only the ECO reads it, and so are the folders of the hold repair trial
# and the derivative. The derivative's stages also follow its own settings and the scripts that they name.
FLOW_INPUTS = $(NETLIST) $(filter-out $(ECO_SCRIPT) $(PROJECT_DIR)/flow/hold_trial $(BLOCK_FLOW_DIR),$(wildcard $(PROJECT_DIR)/constraints/*.sdc $(PROJECT_DIR)/flow/*)) \
    $(BLOCK_FLOW_INPUTS)

$(RESULTS)/1_2_yosys.v: $(NETLIST) FORCE
	mkdir -p $(RESULTS)
	stamp=$$(cat $(FLOW_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$stamp" != "$$(cat $(RESULTS)/inputs.sha256 2>/dev/null)" ]; then \
	    echo "flow: inputs changed, the layout stages start again"; \
	    rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; \
	    rm -rf $(FLOW_BUILD)/logs/asap7/$(TOP) $(FLOW_BUILD)/reports/asap7/$(TOP) $(FLOW_BUILD)/objects/asap7/$(TOP); \
	    cp $(NETLIST) $(RESULTS)/1_2_yosys.v; \
	    cp $(PROJECT_DIR)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc; \
	    echo $$stamp > $(RESULTS)/inputs.sha256; \
	fi

FORCE:

# layout
floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(ORFS) place
	cd $(FLOW_BUILD) && PLACED_STAGE=3_place PLACED_DEF=placed.def $(LAYPNR) $(PROJECT_DIR)/tools/write_placed.tcl
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --chains --legal $(FLOW_BUILD)/placed.def

# post-route ECO on the detailed routes
# The flow's fill step reads 5_2_route.odb, so the router's own database is kept as 5_2_drt.odb and the
# ECO writes its result under the first name. A checksum of that result tells it from a new one of the
# router's. The ECO runs again whenever the content of its inputs changes. laypnr's hold repair also pads
# endpoints that meet the margin narrowly unless it is given -hold_missed_only.
ECO_SCRIPT = $(PROJECT_DIR)/flow/eco.tcl
ECO_LOG = $(FLOW_BUILD)/logs/asap7/$(TOP)/base/5_2_eco.log
ECO_INPUTS = $(RESULTS)/5_2_drt.odb $(ECO_SCRIPT) $(PROJECT_DIR)/flow/config.mk $(BLOCK_ECO_INPUTS) \
    $(wildcard $(PROJECT_DIR)/constraints/*.sdc) /opt/signoff/sdc.tcl

# The derivative repairs hold on global routes, and the router's -hold_missed_only reaches that stage's
# hook as ROUTE_HOLD_REPAIR_ARGS.
ROUTE_REPAIR_ENV = $(if $(RTL_DEFINES),ROUTE_HOLD_REPAIR_ARGS=-hold_missed_only)

# On the derivative's layout laypnr's setup repair moved cells that it did not change, also with
# -skip_cell_moves and -skip_remap, where it put buffers in, and the ECO's check refused that. Its ECO
# therefore repairs setup by sizing, pin swaps and threshold swaps alone.
ECO_SETUP_SEQUENCE = -sequence size,swap,vt_swap
ECO_REPAIR_ENV = $(if $(RTL_DEFINES),ECO_SETUP_REPAIR_ARGS="$(ECO_SETUP_SEQUENCE)")

# The derivative's SRAM clock buffers are sized again on the router's extracted wires before the ECO
# (flow/tarazed_llr_512/sram_clock_trim.tcl), which writes 5_2_drt.odb anew.
SRAM_TRIM = $(if $(RTL_DEFINES),$(ORFS) run RUN_SCRIPT=$(BLOCK_FLOW_DIR)/sram_clock_trim.tcl RUN_LOG_NAME_STEM=5_2_trim \
    > /dev/null || exit 1; grep -q "^sram trim: wrote" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/5_2_trim.log || exit 1; \
    grep "^sram trim" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/5_2_trim.log;)

eco: $(RESULTS)/1_2_yosys.v
	$(ROUTE_REPAIR_ENV) $(ORFS) $(RESULTS)/5_2_route.odb
	cd $(RESULTS) && \
	if [ "$$(sha256sum < 5_2_route.odb | cut -c1-64)" != "$$(cat 5_2_eco_output.sha256 2>/dev/null)" ]; then \
	    echo "eco: new routes from the router, kept as 5_2_drt.odb"; \
	    mv 5_2_route.odb 5_2_drt.odb; \
	    $(SRAM_TRIM) \
	fi; \
	stamp=$$(cat $(ECO_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f 5_2_route.odb ] && [ "$$stamp" = "$$(cat 5_2_eco_inputs.sha256 2>/dev/null)" ]; then \
	    echo "eco: inputs unchanged, the last ECO stands:"; \
	    grep "^eco:" $(ECO_LOG); \
	else \
	    rm -f 5_2_route.odb 5_2_eco_output.sha256; \
	    $(ECO_REPAIR_ENV) ECO_HOLD_REPAIR_ARGS=-hold_missed_only $(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco && \
	    sha256sum < 5_2_route.odb | cut -c1-64 > 5_2_eco_output.sha256 && \
	    echo $$stamp > 5_2_eco_inputs.sha256; \
	fi

# layout through the clock tree, routing, the ECO, fill and the final report to the final DEF and GDS
# The floorplan also leaves a DEF, from which the starting utilization is measured.
route: eco
	$(ORFS) finish
	cd $(FLOW_BUILD) && STAGE_ODB=$(RESULTS)/2_1_floorplan.odb STAGE_DEF=floorplan.def $(LAYPNR) $(PROJECT_DIR)/tools/write_def.tcl
	grep -h "clock tree:" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/4_1_cts.log
	grep -h "violations are left\|Number of violations" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/5_2_route.log | tail -1
	grep -h "^eco: corner\|^eco: [A-Z][A-Z] \|^eco: nothing\|^eco: after\|^eco: detailed" $(ECO_LOG)
	ls -l $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef

# CI: the flow through global placement, held to its checks, then the equivalence check
ci-flow: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	cd $(FLOW_BUILD) && RESULTS_DIR=$(RESULTS) CHECK_SDC=$(PROJECT_DIR)/constraints/func.sdc $(LAYPNR) $(PROJECT_DIR)/$(CI_CHECKS)
	cd $(FLOW_BUILD) && RESULTS_DIR=$(RESULTS) CHECK_SDC=$(PROJECT_DIR)/constraints/shift.sdc PLACED_NETLIST=$(FLOW_BUILD)/global_placed.v \
	    $(LAYPNR) $(PROJECT_DIR)/$(CI_CHECKS)
	$(MAKE) --no-print-directory shift-coverage-placed
	cd $(FLOW_BUILD) && PLACED_STAGE=3_3_place_gp PLACED_DEF=global_placed.def $(LAYPNR) $(PROJECT_DIR)/tools/write_placed.tcl
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --chains $(FLOW_BUILD)/global_placed.def
	$(MAKE) -f $(PROJECT_DIR)/tools/flow.mk eqcheck EQ_ODB=$(RESULTS)/3_3_place_gp.odb

# equivalence of a flow stage's netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level down. Scan is held off and the scan outputs come off both sides.
EQ_ODB ?= $(RESULTS)/3_3_place_gp.odb

eqcheck: $(NETLIST)
	mkdir -p $(FLOW_BUILD)/eqcheck
	cd $(PROJECT_DIR) && gatesyn ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) \
	    --remove-port scan_out --hierarchical --findings $(FLOW_BUILD)/eqcheck/ref.findings \
	    -o $(FLOW_BUILD)/eqcheck/ref.v $(RTL_FILES)
	cd $(FLOW_BUILD) && EQ_ODB=$(EQ_ODB) EQ_NETLIST=eqcheck/netlist.v $(LAYPNR) $(PROJECT_DIR)/tools/write_netlist.tcl
	( echo "input_paths:"; \
	  echo "  - ['eqcheck/ref.v', 'eqcheck/ref.v.boxes']"; \
	  echo "  - ['eqcheck/netlist.v', 'eqcheck/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(SS_LIBS) $(SRAM_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['synth/stages']"; \
	  echo "report_json: 'eqcheck/report.json'"; \
	  echo "log_file: 'eqcheck/eqcheck.log'"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 3600" ) > $(FLOW_BUILD)/eqcheck/job.yaml
	cd $(realpath $(FLOW_BUILD)) && eqcheck --config eqcheck/job.yaml

# hold slack on the wire estimates against extraction, on the block's routed layout
# The derivative takes its hold margins on global routes from this table.
HOLD_TABLE = $(FLOW_BUILD)/reports/asap7/$(TOP)/base/estimate_table.txt

hold-table:
	mkdir -p $(dir $(HOLD_TABLE))
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_trial/estimate_table.tcl RUN_LOG_NAME_STEM=estimate_table \
	    TABLE_DB=$(RESULTS)/6_final.odb TABLE_NEAR=40 TABLE_FILE=$(HOLD_TABLE) > /dev/null
	grep -q "^estimate table: wrote" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/estimate_table.log
	cat $(HOLD_TABLE)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
