# Own measurements on the routed layout

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
# LAYOUT_VARIANT names another flow variant of the layout, with its reports in a folder of their own.
LAYOUT_VARIANT ?= base
MEASURE_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(LAYOUT_VARIANT)
MEASURE_REPORTS ?= $(FLOW_BUILD)/reports$(if $(filter-out base,$(LAYOUT_VARIANT)),/$(LAYOUT_VARIANT))
MEASURE_NETLIST ?= $(MEASURE_RESULTS)/6_final.v
MEASURE_SPEF ?= $(MEASURE_RESULTS)/6_final.spef
MEASURE_FLOORPLAN ?= $(FLOW_BUILD)/floorplan.def
HOLD_FIX_REPORT ?= $(MEASURE_REPORTS)/hold_fix_by_cause.txt
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
export FLOW_HOME

.PHONY: measure measure-clock-tree measure-hold-fix measure-shift measure-slvt measure-utilization layout-picture pin-table \
    congestion-picture corridor-wires shift-coverage-placed shift-coverage-selftest

# Every measurement runs, and the target fails if any of them misses its target.
measure:
	@status=0; \
	for target in measure-clock-tree measure-hold-fix measure-shift measure-slvt measure-utilization; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# skew, insertion delay and SRAM clock offset, one corner a session
measure-clock-tree:
	@mkdir -p $(MEASURE_REPORTS); status=0; \
	for corner in SS TT FF; do \
	    CORNER=$$corner NETLIST=$(MEASURE_NETLIST) SPEF=$(MEASURE_SPEF) SDC=$(PROJECT_DIR)/constraints/func.sdc \
	        SRAM_COUNT=$(SRAM_COUNT) sta -no_splash -exit $(PROJECT_DIR)/scripts/clock_tree.tcl 2>&1 | grep -v "^Warning" \
	        | tee $(MEASURE_REPORTS)/clock_tree_$$corner.txt | grep "^clock tree\|^pass\|^FAIL"; \
	    grep -q "^clock tree: pass" $(MEASURE_REPORTS)/clock_tree_$$corner.txt || status=1; \
	done; \
	exit $$status

# hold-fix cells by cause
# Each corner and mode is timed in its own session, three at a time. A SPEF name may hold {corner}, which
# is replaced by SS, TT or FF.
HOLD_FIX_SPEF ?= $(MEASURE_SPEF)
HOLD_FIX_PATHS ?= $(MEASURE_REPORTS)/hold_fix_paths
HOLD_FIX_CELLS ?= $(MEASURE_REPORTS)/hold_fix_cells.txt
measure-hold-fix:
	@mkdir -p $(HOLD_FIX_PATHS); rm -f $(HOLD_FIX_PATHS)/hold_fix_paths_*.txt $(HOLD_FIX_PATHS)/*.log $(HOLD_FIX_REPORT); status=0; \
	for mode in func shift; do \
	    pids=""; \
	    for corner in SS TT FF; do \
	        echo "hold fix: timing $$corner $$mode"; \
	        CORNER=$$corner MODE=$$mode NETLIST=$(MEASURE_NETLIST) SPEF=$(subst {corner},$$corner,$(HOLD_FIX_SPEF)) \
	            SDC=$(PROJECT_DIR)/constraints/$$mode.sdc PATHS=$(HOLD_FIX_PATHS)/hold_fix_paths_$${corner}_$$mode.txt \
	            sta -no_splash -exit $(PROJECT_DIR)/scripts/hold_fix_paths.tcl \
	            > $(HOLD_FIX_PATHS)/$${corner}_$$mode.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h "^hold fix paths" $(HOLD_FIX_PATHS)/*.log; \
	if [ $$status -ne 0 ]; then echo "hold fix: FAIL, a timing session failed"; exit 1; fi; \
	PATHS_DIR=$(HOLD_FIX_PATHS) REPORT=$(HOLD_FIX_REPORT) CELLS=$(HOLD_FIX_CELLS) \
	    sta -no_splash -exit $(PROJECT_DIR)/scripts/hold_fix.tcl > $(HOLD_FIX_REPORT).log 2>&1; \
	status=$$?; cat $(HOLD_FIX_REPORT).log; \
	[ $$status -eq 0 ] && grep -q "^hold fix: pass" $(HOLD_FIX_REPORT).log

# shift checks of every scan element, with the worst shift hold paths
# Each corner of shift mode and functional mode at FF are timed in sessions of their own, side by side.
SHIFT_SDC ?= $(PROJECT_DIR)/constraints/shift.sdc
measure-shift:
	@mkdir -p $(MEASURE_REPORTS); rm -f $(MEASURE_REPORTS)/shift_coverage_*.txt; pids=""; \
	for scene in SS:shift TT:shift FF:shift FF:func; do \
	    corner=$${scene%%:*}; mode=$${scene##*:}; \
	    sdc=$$([ $$mode = shift ] && echo $(SHIFT_SDC) || echo $(PROJECT_DIR)/constraints/func.sdc); \
	    MODE=$$mode CORNER=$$corner NETLIST=$(MEASURE_NETLIST) SPEF=$(MEASURE_SPEF) SDC=$$sdc \
	        PATHS=$(MEASURE_REPORTS)/shift_paths_$$corner.txt \
	        sta -no_splash -exit $(PROJECT_DIR)/scripts/shift_coverage.tcl \
	        > $(MEASURE_REPORTS)/shift_coverage_$${corner}_$$mode.txt 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; \
	for report in $(MEASURE_REPORTS)/shift_coverage_*.txt; do \
	    grep "^shift coverage" $$report | grep -v "untimed\|paths written"; \
	    grep -q "^shift coverage: pass" $$report || { echo "shift coverage: FAIL in $$report"; status=1; }; \
	done; \
	exit $$status

# shift checks in the standalone timer, on the globally placed netlist that ci-flow writes
SHIFT_PLACED_NETLIST ?= $(FLOW_BUILD)/global_placed.v
shift-coverage-placed:
	@MODE=shift CORNER=SS NETLIST=$(SHIFT_PLACED_NETLIST) SPEF=none SDC=$(SHIFT_SDC) \
	    sta -no_splash -exit $(PROJECT_DIR)/scripts/shift_coverage.tcl > $(FLOW_BUILD)/shift_coverage_placed.log 2>&1; \
	grep "^shift coverage" $(FLOW_BUILD)/shift_coverage_placed.log | grep -v untimed; \
	grep -q "^shift coverage: pass" $(FLOW_BUILD)/shift_coverage_placed.log

# The check must fail on the fault of releases 1.0 and 1.1: scan_en held at 1 on its port, which
# reaches the clock gates' SE pins.
shift-coverage-selftest:
	@sed 's/^set_case_analysis 1 \$$scan_selects$$/set_case_analysis 1 [get_ports scan_en]/' $(PROJECT_DIR)/constraints/shift.sdc \
	    > $(FLOW_BUILD)/shift_port_case.sdc; \
	grep -q "^set_case_analysis 1 \[get_ports scan_en\]$$" $(FLOW_BUILD)/shift_port_case.sdc \
	    || { echo "shift coverage self-test: FAIL, the port case could not be written"; exit 1; }; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) shift-coverage-placed \
	        SHIFT_SDC=$(FLOW_BUILD)/shift_port_case.sdc > $(FLOW_BUILD)/shift_coverage_selftest.log 2>&1; then \
	    echo "shift coverage self-test: FAIL, the check passed with scan_en held on its port"; exit 1; \
	fi; \
	grep -q "^shift coverage: FAIL at SS, [0-9]* scan elements have no rising-edge shift check" $(FLOW_BUILD)/shift_coverage_placed.log \
	    || { echo "shift coverage self-test: FAIL, the check stopped for another reason"; tail -3 $(FLOW_BUILD)/shift_coverage_placed.log; exit 1; }; \
	grep "^shift coverage: FAIL" $(FLOW_BUILD)/shift_coverage_placed.log; \
	echo "shift coverage self-test: pass, the check fails with scan_en held on its port"

# SLVT share of the cells
measure-slvt:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py $(MEASURE_NETLIST)

# starting utilization of the floorplan
measure-utilization:
	python3 $(PROJECT_DIR)/scripts/starting_utilization.py $(MEASURE_FLOORPLAN) \
	    $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x128.lef \
	    $(ASAP7_LEF)/fakeram7_256x32.lef

# layout picture, for the documents of the released block and into the build folder for the derivative
LAYOUT_PICTURE ?= $(if $(BLOCK_SUFFIX),$(FLOW_BUILD)/layout.png,$(PROJECT_DIR)/doc/layout.png)
layout-picture:
	python3 $(PROJECT_DIR)/scripts/layout_picture.py $(MEASURE_RESULTS)/6_final.def $(LAYOUT_PICTURE)

# pin tables for the integration guide, from the final DEF
pin-table:
	@mkdir -p $(MEASURE_REPORTS)
	python3 $(PROJECT_DIR)/scripts/pin_table.py $(MEASURE_RESULTS)/6_final.def | tee $(MEASURE_REPORTS)/pin_table.rst

# use of the routing tracks on each layer, with the gcells of a global route's congestion report; an
# empty CONGESTION_REPORT draws none, as for a stage that ended with no edge over
CONGESTION_PICTURE ?= $(PROJECT_DIR)/doc/congestion$(if $(BLOCK_SUFFIX),_$(BLOCK_SUFFIX)).png
CONGESTION_REPORT ?= $(FLOW_BUILD)/reports/asap7/$(TOP)/base/congestion.rpt
congestion-picture:
	python3 $(PROJECT_DIR)/scripts/congestion_picture.py $(MEASURE_RESULTS)/6_final.def $(CONGESTION_PICTURE) \
	    $(if $(CONGESTION_REPORT),--report $(CONGESTION_REPORT))

# where the western pairs' read data runs on the derivative's routed layout; it fails when M6 over the
# SRAM rows and the strip east of them carries less than CORRIDOR_MIN_SHARE percent of its horizontal wire
CORRIDOR_MIN_SHARE ?= 90
CORRIDOR_PAIRS = $(shell sed -n 's/^export CORRIDOR_PAIRS = //p' $(PROJECT_DIR)/$(FLOW_CONFIG))
corridor-wires:
	python3 $(PROJECT_DIR)/scripts/corridor_wires.py $(MEASURE_RESULTS)/6_final.def --pairs $(CORRIDOR_PAIRS) \
	    --min-m6-share $(CORRIDOR_MIN_SHARE)
