SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_LANES ?= 5
THREADS ?= 4

# The open flow's platforms, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
STAMP_DIR := $(BUILD)/stamps
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
STACK_DIR := $(BUILD)/platform/asap7_m7
STACK_TECH_LEF := $(STACK_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mtr.v
EQUIV_DIR := $(BUILD)/equiv
MACRO_LIB := $(BUILD)/macro/fakeregfile_128x64.lib
FUNC_SDC := constraints/mtr_func.sdc
SHIFT_SDC := constraints/mtr_shift.sdc
SIGNOFF_CONFIG := signoff/mtr.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The later stages may point these at their own results.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EARLY_INPUT ?= $(SYNTH_NETLIST)

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so a stage
# follows content and not dates (the build folder outlives checkouts).
define stamp
	@mkdir -p $(@D)
	@( $(1) ) > $@.$$$$.new || { rm -f $@.$$$$.new; exit 1; }; \
		if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: all stack check-stack-fault synth bench unit early equiv equiv-place ci sources check-sources signoff signoff-mtr \
	routed-checks \
	check-release-def check-release-def-fault FORCE
all: synth

include tools/tools.mk
-include flow/flow.mk
include tests/tests.mk
include eco/eco1/eco1.mk
include grade/1g/1g.mk
include grade/1g/crossings.mk
# The grade's shadow root, which predates the derivative, holds no derivative folder.
-include derivative/l4/l4.mk
# ECO 2 builds on the derivative's sources and layout.
-include eco/eco2/eco2.mk
# The power-recovery release starts from ECO 2's sources and compares with its layout.
-include derivative/l4_lp/lp.mk

# STACK
$(STAMP_DIR)/stack.sha: FORCE
	$(call stamp,sha256sum scripts/derive_stack.py scripts/check_stack.py; find -L $(KIT_DIR) -type f -print0 | sort -z | xargs -0 sha256sum)

$(STACK_TECH_LEF): $(STAMP_DIR)/stack.sha
	python3 scripts/derive_stack.py $(KIT_DIR) $(STACK_DIR)
	python3 scripts/check_stack.py $(KIT_TECH_LEF) $@
	touch $@

stack: $(STACK_TECH_LEF)
	python3 scripts/check_stack.py $(KIT_TECH_LEF) $(STACK_TECH_LEF)

# The check must fail on the kit's own LEF and on a copy of the derived one with another M5 pitch.
check-stack-fault: $(STACK_TECH_LEF)
	@mkdir -p $(BUILD)/stack_fault
	sed '/^LAYER M5$$/,/^END M5$$/s/PITCH 0.048 ;/PITCH 0.050 ;/' $(STACK_TECH_LEF) > $(BUILD)/stack_fault/m5_pitch.lef
	! cmp -s $(STACK_TECH_LEF) $(BUILD)/stack_fault/m5_pitch.lef
	! python3 scripts/check_stack.py $(KIT_TECH_LEF) $(BUILD)/stack_fault/m5_pitch.lef > $(BUILD)/stack_fault/m5_pitch.log
	grep -q "LAYER M5 differs" $(BUILD)/stack_fault/m5_pitch.log
	! python3 scripts/check_stack.py $(KIT_TECH_LEF) $(KIT_TECH_LEF) > $(BUILD)/stack_fault/kit.log
	grep -q "LAYER M8 lies above M7" $(BUILD)/stack_fault/kit.log
	@echo "check_stack failed on both faulty inputs"

# SYNTHESIS
$(STAMP_DIR)/synth.sha: $(STACK_TECH_LEF) FORCE
	$(call stamp,sha256sum $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(STAMP_DIR)/stack.sha; echo lanes $(NUM_LANES) vt $(SYNTH_VT) effort $(SYNTH_EFFORT); $(synth_version))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synth_run) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@
	cat $(SYNTH_DIR)/counts.txt

synth: $(SYNTH_NETLIST)

# MACRO TIMING VIEW FOR SIGN-OFF
$(STAMP_DIR)/macro_lib.sha: FORCE
	$(call stamp,sha256sum scripts/macro_views.py $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib)

$(MACRO_LIB): $(STAMP_DIR)/macro_lib.sha
	python3 scripts/macro_views.py $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

# UNIT BENCHES
# The memory wrapper's bench must pass with accesses one edge apart and stop
# on a read and a write of one word at one edge.
UNIT_DIR := $(BUILD)/tests
UNIT_FILES := $(RTL_FILES) macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv

unit:
	@mkdir -p $(UNIT_DIR)
	for seed in 1 2 3; do \
		$(call sim_unit,mtr_lane_tb,,$$seed,$(UNIT_FILES) tests/lane/mtr_lane_tb.sv) > $(UNIT_DIR)/lane_$$seed.log; \
		grep -q "^PASS lane seed $$seed" $(UNIT_DIR)/lane_$$seed.log; \
	done
	for lanes in 4 5; do \
		$(call sim_unit,mtr_top_tb,NUM_LANES=$$lanes,1,$(UNIT_FILES) tests/top/mtr_top_tb.sv) > $(UNIT_DIR)/top_$$lanes.log; \
		grep -q "passed, 0 failed" $(UNIT_DIR)/top_$$lanes.log; \
	done
	$(call sim_unit,mtr_sram_tb,,1,rtl/mtr_sram_1r1w.sv macros/fakeregfile_128x64.sv tests/sram/mtr_sram_tb.sv) \
		> $(UNIT_DIR)/sram_apart.log
	grep -q "^PASS" $(UNIT_DIR)/sram_apart.log
	! $(call sim_unit,mtr_sram_tb,,1,rtl/mtr_sram_1r1w.sv macros/fakeregfile_128x64.sv tests/sram/mtr_sram_tb.sv) \
		+collide > $(UNIT_DIR)/sram_collide.log
	grep -q "read and write of word 5 at one edge" $(UNIT_DIR)/sram_collide.log
	@echo "unit benches passed; the memory assertion stopped the colliding run"

# CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench -j $(THREADS)

early: $(EARLY_INPUT) $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early -j $(THREADS)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(equiv_run)

# CI builds every level through placement, with its bench, early sign-off and
# equivalence there. Whole layouts of the releases already signed off, and the
# checks that need them, are rebuilt by make signoff.
ci: tools-present unit bench check-stack-fault layout check-floorplan check-floorplan-fault check-flow-faults early \
	equiv-place eco1-unit eco1-bench 1g-bench 1g-early check-1g-floorplan-fault 1g-equiv-place \
	l4-bench l4-early check-l4-floorplan-fault l4-equiv-place check-l4-spares-place check-l4-spares-fault \
	eco2-unit eco2-bench check-eco2-bench-fault check-eco2-proof-fault check-eco2-edit-fault check-eco2-spares-fault-placed \
	check-eco2-windows-fault lp-bench lp-early lp-equiv-place check-lp-equiv-release-fault lp-access-proof

# The placed netlist against the RTL.
equiv-place: $(LAYOUT_DIR)/6_place_repair.v $(SYNTH_NETLIST)
	$(call equiv_run_on,$(LAYOUT_DIR)/6_place_repair.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/place,$(RTL_FILES))

# FULL SIGN-OFF
# Every check on the routed layout and its GDS; SIGNOFF_FLAGS=--record renews
# the record of the main figures after a change that moves them.
SIGNOFF_FLAGS ?=

# Release 1.0's layout, release 1.1's ECO layout, release 1.2's speed grade,
# the four-lane derivative and its metal-only ECO 2 are signed off one after
# the other, each with the project's own checks on its netlist and GDS, and
# ECO 2 with its spares, masks and edited endpoints. Release 1.0's routed DEF must
# come out as released, and the checks on routed layouts are each shown failing
# on a faulty copy. Release 1.0's hand-off views, the derivative's and ECO 2's
# are built and checked, each check failing once on a faulty view, and the
# DEFs of releases 1.3 and 1.4 held to their checksums; ECO 2's DRC draws
# must read every window that its changed wires cross. The power-recovery
# release is signed off with its own checks, its proofs against release 1.4's
# RTL and its own, the power breakdowns of release 1.4 and of its layout, its
# DEF and grid, and its hand-off views with their arcs against release 1.4's.
signoff: signoff-mtr check-release-def signoff-eco1 eco1-checks signoff-1g 1g-checks 1g-crossings \
	signoff-l4 l4-checks l4-crossings check-l4-spares signoff-eco2 check-eco2-release-defs eco2-checks eco2-crossings \
	signoff-lp check-lp-release-def check-lp-grid lp-checks lp-crossings check-lp-spares routed-checks

routed-checks: check-eco-repair check-eco-fault check-clock-tree-fault check-gds-fault check-sources \
	views check-views check-views-fault scan-shift-fault reset-x-fault vt-share-fault equiv \
	eco1-equiv-final check-eco1-fault check-release-def-fault check-1g-crossings-fault check-l4-crossings-fault l4-equiv \
	l4-views check-l4-views eco2-equiv-final eco2-endpoints check-eco2-endpoints-fault \
	check-eco2-spares-fault-eco check-eco2-xor-fault eco2-image eco2-views check-eco2-views eco2-drc-cover \
	check-eco2-drc-cover-fault check-eco2-release-defs-fault lp-equiv-release check-lp-equiv-release-fault lp-equiv \
	lp-breakdown check-lp-breakdown-fault lp-layout-breakdown check-lp-release-def-fault check-lp-grid-fault lp-access-proof \
	lp-views check-lp-views lp-arcs lp-image

# RELEASED LAYOUT
# The DEF of run release-1.0; the fault copy has one character changed.
RELEASE_DEF_MD5 := 5e4001777442301c7c7dbae4c9feeccf

check-release-def: $(LAYOUT_FINAL).def
	@echo "$(RELEASE_DEF_MD5)  $<" | md5sum --check --quiet && echo "PASS $< is release 1.0's DEF"

check-release-def-fault: $(LAYOUT_FINAL).def
	@mkdir -p $(BUILD)/release_def
	sed '0,/^DESIGN mtr ;/s//DESIGN mtr  ;/' $< > $(BUILD)/release_def/changed.def
	! cmp -s $< $(BUILD)/release_def/changed.def
	! $(MAKE) --no-print-directory check-release-def LAYOUT_FINAL=$(BUILD)/release_def/changed \
		> $(BUILD)/release_def/changed.log 2>&1
	grep -q "FAILED" $(BUILD)/release_def/changed.log
	@echo "the DEF check failed on a changed copy"

signoff-mtr: gds $(MACRO_LIB) $(STACK_TECH_LEF) check-gds check-clock-tree scan-shift reset-x vt-share
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/mtr -j $(THREADS) $(SIGNOFF_FLAGS)

# POWER FEED POINTS
# Sign-off's feed points follow the grid of the layout and the assumed bump map.
SOURCES := signoff/mtr.sources.toml

sources: $(LAYOUT_FINAL).def
	python3 scripts/power_sources.py --def $(LAYOUT_FINAL).def --out $(SOURCES)

check-sources: $(LAYOUT_FINAL).def
	@mkdir -p $(LAYOUT_DIR)/reports
	python3 scripts/power_sources.py --def $(LAYOUT_FINAL).def --out $(LAYOUT_DIR)/reports/sources.toml
	cmp -s $(LAYOUT_DIR)/reports/sources.toml $(SOURCES) || { echo "$(SOURCES) is out of date: make sources"; exit 1; }
