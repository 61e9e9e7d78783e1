# Simulation targets

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD ?= $(PROJECT_DIR)/build/sim$(BLOCK_SUFFIX)
SIM_THREADS ?= 4

SIM_DESIGN ?= $(PROJECT_DIR)/$(DESIGN_JSON)
SIM_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN))
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
POPPY = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(addprefix +define+,$(RTL_DEFINES)) -v $(SIM_CELLS)

.PHONY: xcheck xcheck-selftest xcheck-netlist xcheck-netlist-selftest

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

# the same check on a layout netlist, with the kit's cell models and no delays
# The kit's models carry RVT names only, so each threshold gets a renamed copy in the build folder.
LAYOUT_VARIANT ?= base
XCHECK_NETLIST ?= $(FLOW_BUILD)/results/asap7/$(TOP)/$(LAYOUT_VARIANT)/6_final.v
XCHECK_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
XCHECK_NETLIST_RUN = cd $(PROJECT_DIR) && poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) -nospecify \
    +define+XCHECK_NETLIST $(addprefix +define+,$(RTL_DEFINES)) $$(for model in $(SIM_BUILD)/cells/*.v; do echo -v $$model; done) \
    $(addprefix -v ,$(SIM_MODELS)) --top tarazed_llr_xcheck rtl/tarazed_llr_pkg.sv $(XCHECK_NETLIST) \
    tests/xcheck/tarazed_llr_xcheck.sv

xcheck-netlist:
	mkdir -p $(SIM_BUILD)/cells
	for vt in L R SL; do for model in $(XCHECK_KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SIM_BUILD)/cells/$${vt}_$$(basename $$model); done; done
	@echo "xcheck-netlist: $(XCHECK_NETLIST)"
	$(XCHECK_NETLIST_RUN) > $(SIM_BUILD)/xcheck_netlist.log 2>&1 || { tail -30 $(SIM_BUILD)/xcheck_netlist.log; exit 1; }
	grep -E "^XCHECK" $(SIM_BUILD)/xcheck_netlist.log
	grep -q "^XCHECK PASS" $(SIM_BUILD)/xcheck_netlist.log

xcheck-netlist-selftest: xcheck-netlist
	if $(XCHECK_NETLIST_RUN) +skip_reset > $(SIM_BUILD)/xcheck_netlist_selftest.log 2>&1; then \
	    echo "xcheck-netlist-selftest: the check passed without resets"; exit 1; \
	else grep -E "XCHECK FAIL" $(SIM_BUILD)/xcheck_netlist_selftest.log; echo "xcheck-netlist-selftest: failed as it should"; fi

# one run of the testbench with chosen plusargs, for figures outside the sign-off command's runs
# poppy draws the bench's random numbers from its own --seed, not from +seed, so the seed goes to both.
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_ARGS ?=
BENCH_LOG = $(SIM_BUILD)/bench_$(BENCH_TEST)_$(BENCH_SEED).log

.PHONY: bench-run

bench-run:
	mkdir -p $(SIM_BUILD)
	@echo "bench-run: $(BENCH_TEST), seed $(BENCH_SEED), $(if $(BENCH_ARGS),$(BENCH_ARGS),no further plusargs)"
	cd $(PROJECT_DIR) && $(POPPY) --seed $(BENCH_SEED) --top tarazed_llr_tb -Itb $(SIM_MODELS) $(SIM_RTL) tb/tarazed_llr_tb.sv \
	    +test=$(BENCH_TEST) +seed=$(BENCH_SEED) $(BENCH_ARGS) > $(BENCH_LOG) 2>&1 || { tail -20 $(BENCH_LOG); exit 1; }
	grep -E "window of|^BENCH" $(BENCH_LOG)
	grep -q "^BENCH PASS" $(BENCH_LOG)

# counter saturation cases on the block's own RTL
.PHONY: counter-cases counter-cases-selftest

counter-cases:
	mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(POPPY) --top llr_counter_top_tb -Itb $(SIM_MODELS) $(SIM_RTL) tb/llr_counter_top_tb.sv \
	    +group=all > $(SIM_BUILD)/counter_cases.log 2>&1 || { grep -E "ERROR|BENCH" $(SIM_BUILD)/counter_cases.log | head -20; exit 1; }
	grep -c "deposited" $(SIM_BUILD)/counter_cases.log | sed 's/^/counter-cases: deposits /'
	grep -E "^BENCH" $(SIM_BUILD)/counter_cases.log
	grep -q "^BENCH PASS" $(SIM_BUILD)/counter_cases.log && ! grep -q "BENCH FAIL\|^ERROR" $(SIM_BUILD)/counter_cases.log

# The same cases on a copy of the RTL whose counters wrap must fail.
COUNTER_SELFTEST_BUILD = $(SIM_BUILD)/counter_selftest

counter-cases-selftest:
	rm -rf $(COUNTER_SELFTEST_BUILD)
	mkdir -p $(COUNTER_SELFTEST_BUILD)
	cd $(PROJECT_DIR) && cp -r rtl $(COUNTER_SELFTEST_BUILD)/ && \
	    sed -i "s/count <= sum\[32\] ? '1 : sum\[31:0\];/count <= sum[31:0];/" $(COUNTER_SELFTEST_BUILD)/rtl/event_counters.sv
	! cmp -s rtl/event_counters.sv $(COUNTER_SELFTEST_BUILD)/rtl/event_counters.sv || { echo "counter-cases-selftest: the copy was not changed"; exit 1; }
	cd $(PROJECT_DIR) && $(POPPY) --top llr_counter_top_tb -Itb $(SIM_MODELS) $(addprefix $(COUNTER_SELFTEST_BUILD)/,$(SIM_RTL)) \
	    tb/llr_counter_top_tb.sv +group=all > $(COUNTER_SELFTEST_BUILD)/cases.log 2>&1 || true
	if grep -q "^BENCH FAIL" $(COUNTER_SELFTEST_BUILD)/cases.log; then \
	    grep -m4 "^ERROR" $(COUNTER_SELFTEST_BUILD)/cases.log; echo "counter-cases-selftest: failed on wrapping counters as it should"; \
	else echo "counter-cases-selftest: the cases did not fail on wrapping counters"; exit 1; fi

# TX checker cases and an engine that aborts with rows free
# The checker is read from TX_CHECKS_TB, so that a copy with a check changed can be run against the
# same cases. The broken engine runs the backpressure run, where the PCS stalls keep the exact abort
# check out, and the same run on the unchanged RTL must pass.
TX_CHECKS_BUILD = $(SIM_BUILD)/tx_checks
TX_CHECKS_TB ?= tb
TX_CHECKS_PATCH ?= tests/cases/abort_with_free_rows.patch
TX_CHECKS_BENCH = --top tarazed_llr_tb -I$(TX_CHECKS_TB) $(SIM_MODELS) $(TX_CHECKS_TB)/tarazed_llr_tb.sv \
    +test=backpressure

.PHONY: tx-checks

tx-checks:
	rm -rf $(TX_CHECKS_BUILD)
	mkdir -p $(TX_CHECKS_BUILD)
	@echo "tx-checks: checker cases, checker from $(TX_CHECKS_TB)"
	cd $(PROJECT_DIR) && $(POPPY) --top llr_tx_checker_cases -I$(TX_CHECKS_TB) tests/tx_checks/llr_tx_checker_cases.sv \
	    > $(TX_CHECKS_BUILD)/cases.log 2>&1 || { tail -20 $(TX_CHECKS_BUILD)/cases.log; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/tx_checks/case_results.py $(TX_CHECKS_BUILD)/cases.log
	@echo "tx-checks: backpressure run on a copy of the RTL with $(TX_CHECKS_PATCH)"
	cd $(PROJECT_DIR) && cp -r rtl $(TX_CHECKS_BUILD)/ && patch -p1 -s -d $(TX_CHECKS_BUILD) < $(TX_CHECKS_PATCH)
	cd $(PROJECT_DIR) && $(POPPY) $(addprefix $(TX_CHECKS_BUILD)/,$(SIM_RTL)) $(TX_CHECKS_BENCH) \
	    > $(TX_CHECKS_BUILD)/broken.log 2>&1 || { tail -20 $(TX_CHECKS_BUILD)/broken.log; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/tx_checks/case_results.py --bench abort $(TX_CHECKS_BUILD)/broken.log
	@echo "tx-checks: the same run on the RTL"
	cd $(PROJECT_DIR) && $(POPPY) $(SIM_RTL) $(TX_CHECKS_BENCH) \
	    > $(TX_CHECKS_BUILD)/unchanged.log 2>&1 || { tail -20 $(TX_CHECKS_BUILD)/unchanged.log; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/tx_checks/case_results.py --bench pass $(TX_CHECKS_BUILD)/unchanged.log

# BOUNDARIES = 1 must be refused at elaboration
# The block is elaborated alone with the parameter at 2, which must pass, so that a failure at 1
# can only come from the parameter check. At 1 the simulator must stop with an error that names
# BOUNDARIES.
.PHONY: boundaries-check

BOUNDARIES_ELAB = cd $(PROJECT_DIR) && poppy elab --timescale 1ns/1ps --threads 1 $(addprefix +define+,$(RTL_DEFINES)) \
    -v $(SIM_CELLS) $(SIM_MODELS) $(SIM_RTL) --top $(TOP)

boundaries-check:
	mkdir -p $(SIM_BUILD)
	@echo "boundaries-check: $(TOP) with BOUNDARIES = 2"
	$(BOUNDARIES_ELAB) -GBOUNDARIES=2 > $(SIM_BUILD)/boundaries_2.log 2>&1 \
	    || { cat $(SIM_BUILD)/boundaries_2.log; echo "boundaries-check: BOUNDARIES = 2 does not elaborate"; exit 1; }
	@echo "boundaries-check: $(TOP) with BOUNDARIES = 1"
	if $(BOUNDARIES_ELAB) -GBOUNDARIES=1 > $(SIM_BUILD)/boundaries_1.log 2>&1; then \
	    echo "boundaries-check: BOUNDARIES = 1 elaborates"; exit 1; fi
	grep -E "error.*BOUNDARIES" $(SIM_BUILD)/boundaries_1.log \
	    || { cat $(SIM_BUILD)/boundaries_1.log; echo "boundaries-check: BOUNDARIES = 1 failed without the parameter check's message"; exit 1; }
	@echo "boundaries-check: BOUNDARIES = 1 refused"
