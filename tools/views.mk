# Hand-off views

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/mk/block.mk
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
LAYOUT_VARIANT ?= base
VIEWS_DIR ?= $(PROJECT_DIR)/build/views$(BLOCK_SUFFIX)$(if $(filter-out base,$(LAYOUT_VARIANT)),-$(LAYOUT_VARIANT))
VIEWS_THREADS ?= 4
VIEWS_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(LAYOUT_VARIANT)
VIEWS_LAYPNR = /usr/local/bin/laypnr -threads $(VIEWS_THREADS) -exit
VIEWS_OPENROAD = openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
export FLOW_HOME

VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef _func.sdc _shift.sdc)
VIEWS_SESSIONS = $(VIEWS_CORNERS:%=$(VIEWS_CHECK)/wrapper_%.txt) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK)/timing_$(mode)_project.txt $(VIEWS_CHECK)/timing_$(mode)_handoff.txt)

.PHONY: views views-selftest views-sdc-selftest views-derate-selftest views-ff-selftest

views: $(VIEWS) $(VIEWS_SESSIONS)
	python3 $(PROJECT_DIR)/scripts/check_views.py $(VIEWS_DIR) --top $(TOP) --wrapper-results $(VIEWS_CHECK) \
	    --timing-results $(VIEWS_CHECK)

# layout, netlist and parasitics
$(addprefix $(VIEWS_DIR)/$(TOP).,gds v spef): $(VIEWS_DIR)/$(TOP).%: $(VIEWS_RESULTS)/6_final.%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# stand-alone constraints of both modes
# The flow's 6_final.sdc is no hand-off: it carries the extra hold uncertainty at the port registers that
# only timing repair works to, and leaves the scan enable free.
$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/$(TOP)_%.sdc: $(PROJECT_DIR)/constraints/%.sdc \
        $(VIEWS_RESULTS)/6_final.v $(VIEWS_RESULTS)/6_final.spef $(PROJECT_DIR)/scripts/handoff_sdc.tcl $(PROJECT_DIR)/scripts/read_corners.tcl
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	cd $(VIEWS_DIR)/work && LAYOUT_RESULTS=$(VIEWS_RESULTS) MODE=$* SDC_SOURCE=$< SDC_HANDOFF=$@ \
	    $(VIEWS_OPENROAD) $(PROJECT_DIR)/scripts/handoff_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }
	grep "^handoff sdc:" $(VIEWS_DIR)/logs/sdc_$*.log

# abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_RESULTS)/6_final.odb $(PROJECT_DIR)/tools/write_abstract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	cd $(VIEWS_DIR) && VIEWS_ODB=$< VIEWS_LEF=$@ $(VIEWS_LAYPNR) $(PROJECT_DIR)/tools/write_abstract.tcl \
	    > $(VIEWS_DIR)/logs/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lef.log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/logs/lef.log

# The models are written without the port drivers, so that a model writer that counts the clock port's
# driver into every arc cannot do so. laypnr 0.25.0 wrote the same FF model with and without them.
$(VIEWS_DIR)/work/func_model.sdc: $(PROJECT_DIR)/constraints/func.sdc
	mkdir -p $(VIEWS_DIR)/work
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# timing models, one corner a session
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/work/func_model.sdc \
        $(PROJECT_DIR)/tools/write_liberty.tcl
	mkdir -p $(VIEWS_DIR)/logs
	cd $(VIEWS_DIR) && VIEWS_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
	    VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_SDC=$(VIEWS_DIR)/work/func_model.sdc VIEWS_LIB=$@ \
	    $(VIEWS_LAYPNR) $(PROJECT_DIR)/tools/write_liberty.tcl > $(VIEWS_DIR)/logs/lib_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/lib_$*.log; exit 1; }
	grep "^views:" $(VIEWS_DIR)/logs/lib_$*.log

# wrapper timed on the abstract and each model, one corner a session
# The session's own exit is not trusted alone: the check reads its log and results afterwards.
$(VIEWS_CHECK)/wrapper_%.txt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_CHECK)/views_wrapper.v \
        $(PROJECT_DIR)/scripts/wrapper_timing.tcl $(PROJECT_DIR)/scripts/read_corners.tcl
	mkdir -p $(VIEWS_CHECK)
	rm -f $@
	cd $(VIEWS_CHECK) && CORNERS=$$(echo $* | tr a-z A-Z) BLOCK_LEF=$(VIEWS_DIR)/$(TOP).lef \
	    BLOCK_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib WRAPPER=$(VIEWS_CHECK)/views_wrapper.v WRAPPER_RESULT=$@ \
	    $(VIEWS_OPENROAD) $(PROJECT_DIR)/scripts/wrapper_timing.tcl > $(VIEWS_CHECK)/wrapper_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK)/wrapper_$*.log; exit 1; }
	grep "^wrapper:" $(VIEWS_CHECK)/wrapper_$*.log

# the wrapper around the selected block
$(VIEWS_CHECK)/views_wrapper.v: $(PROJECT_DIR)/tests/cases/views_wrapper.v
	mkdir -p $(VIEWS_CHECK)
	sed 's/^    tarazed_llr u_block (/    $(TOP) u_block (/' $< > $@
	grep -q '^    $(TOP) u_block ($$' $@

# worst paths of each mode under the project's and the hand-off constraints
define views_sdc_timing
	mkdir -p $(dir $@)
	rm -f $@
	cd $(dir $@) && BLOCK_NETLIST=$(VIEWS_DIR)/$(TOP).v BLOCK_SPEF=$(VIEWS_DIR)/$(TOP).spef SDC_KIND=$(1) \
	    SDC_FILE=$< SDC_RESULT=$@ $(VIEWS_OPENROAD) $(PROJECT_DIR)/scripts/sdc_timing.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log); exit 1; }
	grep "^sdc timing:" $(@:.txt=.log)
endef

VIEWS_TIMING_INPUTS = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(PROJECT_DIR)/scripts/sdc_timing.tcl \
    $(PROJECT_DIR)/scripts/read_corners.tcl

$(VIEWS_CHECK)/timing_%_project.txt: $(PROJECT_DIR)/constraints/%.sdc $(VIEWS_TIMING_INPUTS)
	$(call views_sdc_timing,project)

$(VIEWS_CHECK)/timing_%_handoff.txt: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_TIMING_INPUTS)
	$(call views_sdc_timing,handoff)

# A set of the views whose abstract lacks one port pin must fail the check, naming that pin, both in the
# pin comparison and in the wrapper session at SS.
VIEWS_DROPPED_PIN = mac_tx_data[5]

views-selftest: $(VIEWS) $(VIEWS_CHECK)/views_wrapper.v
	rm -rf $(VIEWS_DIR)/selftest
	mkdir -p $(VIEWS_DIR)/selftest
	for view in $(filter-out %.lef,$(VIEWS)); do ln -s $$view $(VIEWS_DIR)/selftest/; done
	awk -v pin='$(VIEWS_DROPPED_PIN)' '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } $$1 == "END" && $$2 == pin { skip = 0 }' \
	    $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/selftest/$(TOP).lef
	cd $(VIEWS_DIR)/selftest && CORNERS=SS BLOCK_LEF=$(VIEWS_DIR)/selftest/$(TOP).lef BLOCK_LIB=$(VIEWS_DIR)/$(TOP)_ss.lib \
	    WRAPPER=$(VIEWS_CHECK)/views_wrapper.v WRAPPER_RESULT=$(VIEWS_DIR)/selftest/wrapper_ss.txt \
	    $(VIEWS_OPENROAD) $(PROJECT_DIR)/scripts/wrapper_timing.tcl > $(VIEWS_DIR)/selftest/wrapper_ss.log 2>&1 || true
	if python3 $(PROJECT_DIR)/scripts/check_views.py $(VIEWS_DIR)/selftest --top $(TOP) --no-gds --corners ss \
	        --wrapper-results $(VIEWS_DIR)/selftest > $(VIEWS_DIR)/selftest/check.log; then \
	    echo "views-selftest: the check passed an abstract without $(VIEWS_DROPPED_PIN)"; exit 1; fi
	grep "FAIL" $(VIEWS_DIR)/selftest/check.log
	grep -qF "LEF lacks port $(VIEWS_DROPPED_PIN)" $(VIEWS_DIR)/selftest/check.log
	grep -qF "abstract lacks pin $(VIEWS_DROPPED_PIN)" $(VIEWS_DIR)/selftest/check.log
	echo "views-selftest: pass"

# A hand-off SDC without the east inputs' minimum delay must fail the comparison of the functional mode.
VIEWS_DROPPED_DELAY = set_input_delay {*}$$outside -min 0 $$east_inputs

VIEWS_SDC_SELFTEST = $(VIEWS_DIR)/sdc_selftest

$(VIEWS_SDC_SELFTEST)/$(TOP)_func.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	rm -rf $(VIEWS_SDC_SELFTEST)
	mkdir -p $(VIEWS_SDC_SELFTEST)
	grep -vxF '$(VIEWS_DROPPED_DELAY)' $< > $@ || true
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1

$(VIEWS_SDC_SELFTEST)/timing_func_handoff.txt: $(VIEWS_SDC_SELFTEST)/$(TOP)_func.sdc $(VIEWS_TIMING_INPUTS)
	$(call views_sdc_timing,handoff)

views-sdc-selftest: $(VIEWS_SDC_SELFTEST)/timing_func_handoff.txt $(VIEWS_CHECK)/timing_func_project.txt
	ln -sf $(VIEWS_CHECK)/timing_func_project.txt $(VIEWS_CHECK)/timing_func_project.log $(VIEWS_SDC_SELFTEST)/
	if python3 $(PROJECT_DIR)/scripts/check_views.py $(VIEWS_DIR) --top $(TOP) --no-gds --modes func \
	        --timing-results $(VIEWS_SDC_SELFTEST) > $(VIEWS_SDC_SELFTEST)/check.log; then \
	    echo "views-sdc-selftest: the check passed a hand-off SDC without '$(VIEWS_DROPPED_DELAY)'"; exit 1; fi
	grep "FAIL" $(VIEWS_SDC_SELFTEST)/check.log
	echo "views-sdc-selftest: pass"

# A hand-off SDC without the SRAM check derate must fail the comparison of the functional mode at the SRAM
# inputs, for setup and for hold.
VIEWS_DERATE_SELFTEST = $(VIEWS_DIR)/derate_selftest

$(VIEWS_DERATE_SELFTEST)/$(TOP)_func.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	rm -rf $(VIEWS_DERATE_SELFTEST)
	mkdir -p $(VIEWS_DERATE_SELFTEST)
	grep -v -e '-cell_check' $< > $@ || true
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 2

$(VIEWS_DERATE_SELFTEST)/timing_func_handoff.txt: $(VIEWS_DERATE_SELFTEST)/$(TOP)_func.sdc $(VIEWS_TIMING_INPUTS)
	$(call views_sdc_timing,handoff)

views-derate-selftest: $(VIEWS_DERATE_SELFTEST)/timing_func_handoff.txt $(VIEWS_CHECK)/timing_func_project.txt
	ln -sf $(VIEWS_CHECK)/timing_func_project.txt $(VIEWS_CHECK)/timing_func_project.log $(VIEWS_DERATE_SELFTEST)/
	if python3 $(PROJECT_DIR)/scripts/check_views.py $(VIEWS_DIR) --top $(TOP) --no-gds --modes func \
	        --timing-results $(VIEWS_DERATE_SELFTEST) > $(VIEWS_DERATE_SELFTEST)/check.log; then \
	    echo "views-derate-selftest: the check passed a hand-off SDC without the SRAM check derate"; exit 1; fi
	grep "FAIL func .* to_sram" $(VIEWS_DERATE_SELFTEST)/check.log
	grep -q "FAIL func [A-Z]* max to_sram" $(VIEWS_DERATE_SELFTEST)/check.log
	grep -q "FAIL func [A-Z]* min to_sram" $(VIEWS_DERATE_SELFTEST)/check.log
	echo "views-derate-selftest: pass"

# An FF model that carries the slow clock-to-output, here the SS model itself, must fail the corner order of
# the clock-to-output arcs.
VIEWS_FF_SELFTEST = $(VIEWS_DIR)/ff_selftest

views-ff-selftest: $(VIEWS)
	rm -rf $(VIEWS_FF_SELFTEST)
	mkdir -p $(VIEWS_FF_SELFTEST)
	for view in $(filter-out %_ff.lib,$(VIEWS)); do ln -s $$view $(VIEWS_FF_SELFTEST)/; done
	ln -s $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_FF_SELFTEST)/$(TOP)_ff.lib
	if python3 $(PROJECT_DIR)/scripts/check_views.py $(VIEWS_FF_SELFTEST) --top $(TOP) --no-gds \
	        > $(VIEWS_FF_SELFTEST)/check.log; then \
	    echo "views-ff-selftest: the check passed an FF model with the SS clock-to-output"; exit 1; fi
	grep "FAIL" $(VIEWS_FF_SELFTEST)/check.log
	grep -q "FAIL clock to output at FF" $(VIEWS_FF_SELFTEST)/check.log
	echo "views-ff-selftest: pass"
