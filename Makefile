# tarazed-llr build and checks

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG := signoff/tarazed_llr.toml
SIGNOFF_OUT := build/signoff
FINAL_DEF = $(RESULTS)/6_final.def

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/views.mk
include mk/measure.mk
include mk/model.mk

# checks of the sign-off command on the routed layout, all but the port audit
LAYOUT_CHECKS = lock,design,bench,gatesim,coverage,mutants,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,goals

.PHONY: all test ci check-lock check-bench check-early signoff signoff-layout signoff-early signoff-full handoff

all: route

# the checks that CI runs
test: ci

ci: check-lock check-bench xcheck xcheck-selftest ci-flow check-early

check-lock:
	signoff lock

# lock, design and testbench, with coverage (from RTL freeze on) and mutants
check-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# constraints and taps on the globally placed design
check-early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_BUILD)/global_placed.def --out $(SIGNOFF_OUT)/early

# Sign-off from a clean checkout: the layout to GDS, the whole run of the command, and the own
# scripts. The whole run takes about 40 minutes, most of it in the port audit.
signoff: route
	status=0; \
	$(MAKE) signoff-full || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# the layout checks alone, and the constraint checks on the final DEF, for quicker turns
signoff-layout:
	signoff run $(CONFIG) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout

signoff-early:
	signoff run $(CONFIG) --early $(FINAL_DEF) --out $(SIGNOFF_OUT)/early_final

# the whole run
signoff-full:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full

# hand-off views from the final database, each checked in a session of its own
handoff: route
	$(MAKE) views
