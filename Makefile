# tarazed-llr build and checks

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# BLOCK=tarazed_llr_512 points the build and the checks at the derivative.
include mk/block.mk
SIGNOFF_OUT := build/signoff
FINAL_DEF = $(RESULTS)/6_final.def

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/views.mk
include tools/power.mk
include mk/measure.mk
include mk/model.mk
include mk/power.mk

# checks of the sign-off command on the routed layout, all but the port audit
LAYOUT_CHECKS = lock,design,bench,gatesim,coverage,mutants,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,goals

.PHONY: all test ci check-lock ci-512 check-bench check-early check-layouts signoff signoff-layout signoff-early signoff-full \
    signoff-release handoff handoff-hold-fix signoff-own

all: route

# the checks that CI runs
test: ci

ci: check-lock check-bench tx-checks boundaries-check counter-cases counter-cases-selftest xcheck xcheck-selftest ci-flow \
    shift-coverage-selftest check-early ci-512

# the 512-row derivative: its bench with coverage and mutants, the TX checker cases, the refusal of BOUNDARIES = 1, the counter
# cases, the reset check, and its flow through global placement with the equivalence check and the early check
ci-512:
	$(MAKE) BLOCK=tarazed_llr_512 check-bench tx-checks boundaries-check counter-cases xcheck check-early

check-lock:
	signoff lock

# lock, design and testbench, with coverage (from RTL freeze on) and mutants
check-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench$(BLOCK_SUFFIX)

# constraints and taps on the globally placed design
check-early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_BUILD)/global_placed.def --out $(SIGNOFF_OUT)/early$(BLOCK_SUFFIX)

# Sign-off from a clean checkout: the block's layout to GDS, checked against its recorded DEF checksum, the
# whole run of the command, and the own scripts on the same layout, then the same for the derivative. A
# whole run takes about 40 minutes, most of it in the port audit, and two side by side run out of memory.
# BLOCK=tarazed_llr_512 signs off the derivative alone.
signoff: route
	status=0; \
	$(MAKE) check-layouts || status=1; \
	$(MAKE) signoff-full || status=1; \
	$(MAKE) signoff-own || status=1; \
	$(if $(BLOCK_SUFFIX),,$(MAKE) BLOCK=tarazed_llr_512 signoff || status=1;) \
	exit $$status

# the own scripts on the block's layout: clock tree and other measurements, the scan shift, the reset
# check on the RTL and on the layout netlist, the counter cases and the power windows
signoff-own:
	status=0; \
	$(MAKE) measure || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-netlist || status=1; \
	$(MAKE) counter-cases || status=1; \
	$(MAKE) power || status=1; \
	exit $$status

# the released DEF of the block against its recorded checksum
check-layouts:
	cd $(PROJECT_DIR) && grep " build/flow$(BLOCK_SUFFIX)/" runs/layouts.sha256 | sha256sum -c

# the layout checks alone, and the constraint checks on the final DEF, for quicker turns
signoff-layout:
	signoff run $(CONFIG) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout$(BLOCK_SUFFIX)

signoff-early:
	signoff run $(CONFIG) --early $(FINAL_DEF) --out $(SIGNOFF_OUT)/early_final$(BLOCK_SUFFIX)

# the whole run
signoff-full:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full$(BLOCK_SUFFIX)

# the release run of the block's configuration, with the lock and the record compared
signoff-release:
	signoff run $(CONFIG) --release --out $(SIGNOFF_OUT)/release$(BLOCK_SUFFIX)

# hand-off views from the final database, each checked in a session of its own, with the hold-fix report
# by cause beside them (build/views, and build/views512 for the derivative)
handoff: route
	$(MAKE) views
	$(MAKE) handoff-hold-fix

# hold-fix report by cause, measured on the same layout as the views
handoff-hold-fix:
	$(MAKE) measure-hold-fix
	cp $(HOLD_FIX_REPORT) $(VIEWS_DIR)/$(TOP)_hold_fix_by_cause.txt
	cp $(HOLD_FIX_CELLS) $(VIEWS_DIR)/$(TOP)_hold_fix_cells.txt
