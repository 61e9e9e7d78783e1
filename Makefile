# tarazed-llr build and checks

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# BLOCK=tarazed_llr_512 points the build and the checks at the derivative.
include mk/block.mk
ECO1_CONFIG := signoff/tarazed_llr_eco1.toml
RECOVER_CONFIG := signoff/tarazed_llr_recover.toml
SIGNOFF_OUT := build/signoff
FINAL_DEF = $(RESULTS)/6_final.def

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/views.mk
include tools/eco.mk
include tools/recover.mk
include tools/hold_trial.mk
include tools/power.mk
include mk/measure.mk
include mk/model.mk
include mk/power.mk

# checks of the sign-off command on the routed layout, all but the port audit
LAYOUT_CHECKS = lock,design,bench,gatesim,coverage,mutants,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,goals

.PHONY: all test ci check-lock check-netlists ci-512 check-bench check-early check-layouts signoff signoff-layout signoff-early signoff-full handoff handoff-hold-fix \
    signoff-own check-eco1 signoff-eco1 signoff-eco1-full signoff-eco1-layout signoff-recover signoff-recover-full \
    signoff-recover-layout signoff-recover-release recover-removed-check

all: route

# the checks that CI runs
test: ci

ci: check-lock check-netlists check-bench tx-checks boundaries-check check-eco1 eco1-cases eco1-cases-frozen xcheck xcheck-selftest \
    ci-flow shift-coverage-selftest check-early ci-512

# the released netlists of releases 1.0 and 1.1 against their recorded checksums, before any flow runs
check-netlists: synth eco1-synth
	cd $(PROJECT_DIR) && sha256sum -c runs/netlists.sha256

# the 512-row derivative: its bench with coverage and mutants, the TX checker cases, the refusal of BOUNDARIES = 1, the counter
# cases, the reset check, and its flow through global placement with the equivalence check and the early check
ci-512:
	$(MAKE) BLOCK=tarazed_llr_512 check-bench tx-checks boundaries-check counter-cases xcheck check-early

check-lock:
	signoff lock

# lock, design and testbench, with coverage (from RTL freeze on) and mutants
check-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench$(BLOCK_SUFFIX)

# the ECO's configuration on its patched copy: lock, design and testbench, so that the patch keeps applying
check-eco1: eco1-tree
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_bench

# constraints and taps on the globally placed design
check-early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_BUILD)/global_placed.def --out $(SIGNOFF_OUT)/early$(BLOCK_SUFFIX)

# Sign-off from a clean checkout: the three released layouts to GDS, checked against their recorded DEF
# checksums, then the whole run of the command and the own scripts on each, one configuration at a
# time, the newest release first, and then the derivative's. A whole run takes about 40 minutes, most
# of it in the port audit, and two side by side run out of memory. BLOCK=tarazed_llr_512 signs off the
# derivative alone: its layout, the whole run and its own scripts.
ifeq ($(BLOCK),tarazed_llr_512)
signoff: route
	status=0; \
	$(MAKE) signoff-full || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status
else
signoff: recover
	status=0; \
	$(MAKE) check-layouts || status=1; \
	$(MAKE) signoff-recover || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-full || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) BLOCK=tarazed_llr_512 signoff || status=1; \
	exit $$status
endif

# the derivative's own scripts on its layout: clock tree and other measurements, the scan shift, the
# reset check on the RTL and on the layout netlist, and the power windows
signoff-own:
	status=0; \
	$(MAKE) measure || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-netlist || status=1; \
	$(MAKE) power || status=1; \
	exit $$status

# the DEFs of release 1.0 (base), of releases 1.1 and 1.2 (eco1) and of release 1.3 (recover) against their
# recorded checksums
check-layouts:
	cd $(PROJECT_DIR) && sha256sum -c runs/layouts.sha256

# the layout checks alone, and the constraint checks on the final DEF, for quicker turns
signoff-layout:
	signoff run $(CONFIG) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout$(BLOCK_SUFFIX)

signoff-early:
	signoff run $(CONFIG) --early $(FINAL_DEF) --out $(SIGNOFF_OUT)/early_final$(BLOCK_SUFFIX)

# the whole run
signoff-full:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full$(BLOCK_SUFFIX)

# ECO 1 (release 1.1) from a clean checkout: release 1.0's layout, the ECO, the whole run of the command on
# the ECO's configuration, and the own scripts on the ECO layout and the patched RTL (the reset check on
# both)
ECO1_SIM = SIM_DESIGN=$(PROJECT_DIR)/build/eco1/design.json SIM_BUILD=$(PROJECT_DIR)/build/sim-eco1

signoff-eco1: eco1
	status=0; \
	$(MAKE) signoff-eco1-full || status=1; \
	$(MAKE) measure LAYOUT_VARIANT=eco1 || status=1; \
	$(MAKE) scan-sim LAYOUT_VARIANT=eco1 || status=1; \
	$(MAKE) xcheck $(ECO1_SIM) || status=1; \
	$(MAKE) xcheck-netlist LAYOUT_VARIANT=eco1 $(ECO1_SIM) || status=1; \
	exit $$status

signoff-eco1-full:
	signoff run $(ECO1_CONFIG) --out $(SIGNOFF_OUT)/eco1_full

signoff-eco1-layout:
	signoff run $(ECO1_CONFIG) --only $(LAYOUT_CHECKS),frozen --out $(SIGNOFF_OUT)/eco1_layout

# Release 1.3 from a clean checkout: release 1.2's layout, the recovery, the whole run of the command on
# the recovery's configuration, and the own scripts on the recovered layout
signoff-recover: recover recover-removed-check
	status=0; \
	$(MAKE) signoff-recover-full || status=1; \
	$(MAKE) measure LAYOUT_VARIANT=recover || status=1; \
	$(MAKE) scan-sim LAYOUT_VARIANT=recover || status=1; \
	$(MAKE) xcheck-netlist LAYOUT_VARIANT=recover $(ECO1_SIM) || status=1; \
	$(MAKE) eco1-cases || status=1; \
	$(MAKE) power LAYOUT_VARIANT=recover || status=1; \
	$(MAKE) handoff LAYOUT_VARIANT=recover || status=1; \
	exit $$status

signoff-recover-full:
	signoff run $(RECOVER_CONFIG) --out $(SIGNOFF_OUT)/recover_full

signoff-recover-layout:
	signoff run $(RECOVER_CONFIG) --only $(LAYOUT_CHECKS),frozen --out $(SIGNOFF_OUT)/recover_layout

signoff-recover-release:
	signoff run $(RECOVER_CONFIG) --release --out $(SIGNOFF_OUT)/recover_release

# the frozen check's list of removed cells, written again from the recovery and compared with the
# committed one
recover-removed-check: recover
	mkdir -p $(SIGNOFF_OUT)
	python3 scripts/removed_cells.py $(RECOVER_RESULTS)/recover_changes.tsv $(SIGNOFF_OUT)/recover.removed.toml
	diff -q $(SIGNOFF_OUT)/recover.removed.toml signoff/tarazed_llr_recover.removed.toml

# hand-off views from the final database, each checked in a session of its own
# LAYOUT_VARIANT=eco1 builds the views of releases 1.1 and 1.2 into build/views-eco1, and
# LAYOUT_VARIANT=recover those of release 1.3 into build/views-recover. BLOCK=tarazed_llr_512 builds the
# derivative's into build/views512, with its hold-fix report by cause beside them.
LAYOUT_VARIANT ?= base
handoff: $(if $(filter eco1,$(LAYOUT_VARIANT)),eco1,$(if $(filter recover,$(LAYOUT_VARIANT)),recover,route))
	$(MAKE) views
	$(if $(BLOCK_SUFFIX),$(MAKE) handoff-hold-fix)

# hold-fix report by cause, measured on the same layout as the views
handoff-hold-fix:
	$(MAKE) measure-hold-fix
	cp $(HOLD_FIX_REPORT) $(VIEWS_DIR)/$(TOP)_hold_fix_by_cause.txt
	cp $(HOLD_FIX_CELLS) $(VIEWS_DIR)/$(TOP)_hold_fix_cells.txt
