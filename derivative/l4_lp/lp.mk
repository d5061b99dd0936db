# RELEASE 1.5: POWER RECOVERY ON THE DERIVATIVE (mtr_l4_lp)
# Release 1.4's function (ECO 1 and ECO 2 in the RTL) in release 1.3's
# outline, pins, grid and clock insertion, with a layout of its own. The flow
# is release 1.3's from a shadow root, with the release's settings after the
# derivative's and its own tree stage in place of flow/7_cts.tcl.
ifdef ECO2

LP := derivative/l4_lp
LP_DIR := $(BUILD)/l4_lp
LP_CONFIG := signoff/mtr_l4_lp.toml

# RTL PATCHES
# The release's own patches follow ECO 2's: the configured flags' clock gate,
# then the access unit's.
LP_OWN_PATCHES := $(LP)/rtl.patch

# A trial (LP_TRIAL=NAME) turns every lever off after the release's
# settings, then reads $(LP)/trials/NAME.tcl, and builds in a folder of its
# own. The trials of the layout's levers start from release 1.4's sources.
# Those named rtl* add the flags' gate, and those named *access* the access
# unit's gate too. A trial whose patches are the release's shares its
# sources, and any other builds them in a folder named by its last patch.
LP_TRIAL ?=
LP_TRIAL_PATCHES := $(strip $(if $(findstring access,$(LP_TRIAL)),$(LP)/rtl.patch $(LP)/access.patch,$(if \
	$(filter rtl%,$(LP_TRIAL)),$(LP)/rtl.patch)))
LP_TRIAL_SOURCES := $(if $(LP_TRIAL_PATCHES),$(if $(filter-out $(LP_OWN_PATCHES),$(LP_TRIAL_PATCHES))$(filter-out \
	$(LP_TRIAL_PATCHES),$(LP_OWN_PATCHES)),/sources_$(basename $(notdir $(lastword $(LP_TRIAL_PATCHES))))),/release_1.4)
LP_SOURCE_DIR := $(LP_DIR)$(if $(LP_TRIAL),$(LP_TRIAL_SOURCES))
LP_STAMPS := $(LP_SOURCE_DIR)/stamps
LP_SRC := $(LP_SOURCE_DIR)/src
LP_PATCHES := $(ECO2_PATCHES) $(if $(LP_TRIAL),$(LP_TRIAL_PATCHES),$(LP_OWN_PATCHES))
LP_DESIGN := $(LP_SOURCE_DIR)/design.json
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_SYNTH_DIR := $(LP_SOURCE_DIR)/synth
LP_SYNTH := $(LP_SYNTH_DIR)/mtr.v

.PHONY: lp-src lp-synth lp-bench lp-full-bench

# SOURCES
$(LP_STAMPS)/src.sha: FORCE
	$(call stamp,sha256sum $(LP_PATCHES) $(LP)/design.json scripts/relocate_design.py; \
		find $(L4_COPIED) -type f -print0 | sort -z | xargs -0 sha256sum)

$(LP_DESIGN): $(LP_STAMPS)/src.sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(L4_COPIED) $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	! find $(LP_SRC) -name '*.rej' | grep .
	python3 scripts/relocate_design.py $(LP)/design.json --root $(LP_SRC) --out $@

lp-src: $(LP_DESIGN)

# SYNTHESIS
# The frozen script, constraints and effort, with four lanes.
$(LP_STAMPS)/synth.sha: $(LP_DESIGN) $(STACK_TECH_LEF) FORCE
	$(call stamp,sha256sum $(LP_RTL) $(FUNC_SDC) tools/synth.tcl $(STAMP_DIR)/stack.sha; \
		echo lanes $(L4_LANES) vt $(SYNTH_VT) effort $(SYNTH_EFFORT); $(synth_version))

$(LP_SYNTH): NUM_LANES := $(L4_LANES)
$(LP_SYNTH): $(LP_STAMPS)/synth.sha
	rm -rf $(LP_SYNTH_DIR)
	mkdir -p $(LP_SYNTH_DIR)
	$(call synth_run_in,$(LP_SYNTH_DIR),$(LP_RTL)) 2>&1 | tee $(LP_SYNTH_DIR)/synth.log
	test -s $@
	cat $(LP_SYNTH_DIR)/counts.txt

lp-synth: $(LP_SYNTH)

# BENCH
lp-bench: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/lp-bench -j $(THREADS)

lp-full-bench: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lp-full-bench -j $(THREADS)

# LAYOUT
LP_LAYOUT_DIR := $(if $(LP_TRIAL),$(LP_DIR)/trial/$(LP_TRIAL),$(LP_DIR))
LP_SETTINGS := flow/settings.tcl $(L4_SETTINGS) $(LP)/settings.tcl $(if $(LP_TRIAL),$(LP)/trials/off.tcl $(LP)/trials/$(LP_TRIAL).tcl)
LP_ROOT := $(LP_LAYOUT_DIR)/root
LP_BASE := $(LP_LAYOUT_DIR)/base
LP_PLACE := $(LP_LAYOUT_DIR)/place
LP_LAYOUT := $(LP_LAYOUT_DIR)/layout
LP_FINAL := $(LP_LAYOUT)/10_eco
LP_VIEWS := $(LP_LAYOUT_DIR)/views
LP_GATE_DIR := $(LP_LAYOUT_DIR)/gate_sim
LP_SOURCES := $(L4_SOURCES)

# $(call lp_make,TARGETS,FOLDER,SETTINGS): release 1.0's make targets in the release's shadow root
lp_make = $(MAKE) --no-print-directory -C $(LP_ROOT) -o $(LP_SYNTH) $(1) NUM_LANES=$(L4_LANES) LAYOUT_DIR=$(2) \
	LAYOUT_NETLIST=$(LP_SYNTH) VIEWS_DIR=$(LP_VIEWS) GATE_DIR=$(LP_GATE_DIR) GATE_NETLIST=$(LP_FINAL).v \
	SCAN_REPORT=$(LP_PLACE)/reports/5_scan_stitch.txt SOURCES=$(LP_SOURCES) $(3)

# SHADOW ROOT
# As the derivative's, with the release's own tree stage linked in as
# flow/7_cts.tcl, so that the frozen rules run it and stamp its content.
.PHONY: lp-root

lp-root: $(LP_DESIGN)
	@mkdir -p $(LP_ROOT)/flow
	@for item in $(L4_ROOT_LINKS) constraints; do ln -sfn $(CURDIR)/$$item $(LP_ROOT)/$$item; done
	@ln -sfn $(CURDIR)/$(LP_SRC)/tests $(LP_ROOT)/tests
	@ln -sfn $(CURDIR)/$(BUILD) $(LP_ROOT)/build
	@for file in flow/*; do \
		test "$$file" = flow/settings.tcl || ln -sfn $(CURDIR)/$$file $(LP_ROOT)/$$file; \
	done
	@ln -sfn $(CURDIR)/$(LP)/tree.tcl $(LP_ROOT)/flow/7_cts.tcl
	@cat $(LP_SETTINGS) > $(LP_ROOT)/flow/settings.tcl.new
	@if cmp -s $(LP_ROOT)/flow/settings.tcl.new $(LP_ROOT)/flow/settings.tcl; then \
		rm $(LP_ROOT)/flow/settings.tcl.new; else mv $(LP_ROOT)/flow/settings.tcl.new $(LP_ROOT)/flow/settings.tcl; fi

# STAGES
# Release 1.3's order: floorplan, grid and scan swap; the spare cells;
# placement and scan stitch; the test-enable tree; repair; the release's tree
# stage; routing, the ECO stage and GDS.
lp_stage_env = cd $(LP_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) NETLIST=$(LP_SYNTH) SDC=$(LAYOUT_SDC)

# $(call lp_own_stage,SCRIPT,FROM FOLDER,TO FOLDER)
define lp_own_stage
	@mkdir -p $(3)/logs
	$(lp_stage_env) LAYOUT_DIR=$(2) STAGE_OUT=$(3) $(layout_shell) $(1) > $(3)/logs/$(notdir $(basename $(1))).log 2>&1 || \
		{ tail -20 $(3)/logs/$(notdir $(basename $(1))).log; rm -f $@; exit 1; }
	@grep -h "^spare\|^test enable\|^worst" $(3)/logs/$(notdir $(basename $(1))).log || true
endef

.PHONY: lp-base lp-spares lp-stitch lp-test-enable lp-place lp-tree lp-layout

lp-base: $(LP_SYNTH) lp-root
	$(call lp_make,scan-swap,$(LP_BASE))

$(LP_LAYOUT_DIR)/stamps/spares.sha: lp-base FORCE
	$(call stamp,sha256sum $(L4)/spares.tcl $(LP_ROOT)/flow/settings.tcl flow/common.tcl $(LP_BASE)/3_scan_swap.odb)

$(LP_PLACE)/3_scan_swap.odb: $(LP_LAYOUT_DIR)/stamps/spares.sha
	$(call lp_own_stage,$(L4)/spares.tcl,$(LP_BASE),$(LP_PLACE))

lp-spares: $(LP_PLACE)/3_scan_swap.odb

lp-stitch: lp-spares
	$(call lp_make,scan-stitch,$(LP_PLACE),-o $(LP_PLACE)/3_scan_swap.odb)

$(LP_LAYOUT_DIR)/stamps/test_enable.sha: lp-stitch FORCE
	$(call stamp,sha256sum $(L4)/test_enable.tcl $(LP_ROOT)/flow/settings.tcl flow/common.tcl $(LP_PLACE)/5_scan_stitch.odb)

$(LP_LAYOUT)/5_scan_stitch.odb: $(LP_LAYOUT_DIR)/stamps/test_enable.sha
	$(call lp_own_stage,$(L4)/test_enable.tcl,$(LP_PLACE),$(LP_LAYOUT))

lp-test-enable: $(LP_LAYOUT)/5_scan_stitch.odb

lp-place: lp-test-enable
	$(call lp_make,place-repair check-floorplan,$(LP_LAYOUT),-o $(LP_LAYOUT)/5_scan_stitch.odb)

lp-tree: lp-place
	$(call lp_make,cts,$(LP_LAYOUT),-o $(LP_LAYOUT)/5_scan_stitch.odb)

lp-layout: lp-place
	$(call lp_make,gds,$(LP_LAYOUT),-o $(LP_LAYOUT)/5_scan_stitch.odb)

# EQUIVALENCE
# The release's RTL patch keeps every register, so its synthesis is proved
# against release 1.4's RTL, through release 1.4's synthesis. The placed
# netlist (in CI) and the routed one (at sign-off) are proved against the
# release's RTL.
.PHONY: lp-equiv-release lp-equiv-place lp-equiv lp-early

# The proof must fail on a copy whose gate opens at configuration writes
# alone, so that a reset no longer clears the flags.
LP_GATE_FAULT := $(LP_SOURCE_DIR)/faults/reset_gate

.PHONY: check-lp-equiv-release-fault

check-lp-equiv-release-fault: NUM_LANES := $(L4_LANES)
check-lp-equiv-release-fault: $(LP_DESIGN) $(ECO2_SYNTH)
	rm -rf $(LP_GATE_FAULT) && mkdir -p $(LP_GATE_FAULT)/synth
	cp -r $(LP_SRC)/rtl $(LP_GATE_FAULT)/
	sed -i 's/\.enable(rst | entering_write)/.enable(entering_write)/' $(LP_GATE_FAULT)/rtl/mtr_lane.sv
	! cmp -s $(LP_SRC)/rtl/mtr_lane.sv $(LP_GATE_FAULT)/rtl/mtr_lane.sv
	$(call synth_run_in,$(LP_GATE_FAULT)/synth,$(addprefix $(LP_GATE_FAULT)/,$(RTL_FILES))) > $(LP_GATE_FAULT)/synth.log 2>&1
	! $(call equiv_run_on,$(LP_GATE_FAULT)/synth/mtr.v,$(ECO2_SYNTH_DIR)/stages,$(LP_GATE_FAULT)/equiv,$(ECO2_RTL),$(ECO2_SYNTH)) \
		> $(LP_GATE_FAULT)/equiv.log 2>&1
	grep "$(equiv_reference_passed)" $(LP_GATE_FAULT)/equiv.log
	grep "$(equiv_netlist_failed)" $(LP_GATE_FAULT)/equiv.log
	@echo "the proof against release 1.4's RTL failed on the flags' gate without the reset"

# The access unit's gates are proved the same way. The proof must fail on a
# copy whose write command gate misses the loads made while a read waits in a
# lane's slot.
LP_ACCESS_FAULT := $(LP_SOURCE_DIR)/faults/access_gate

.PHONY: check-lp-access-equiv-fault

check-lp-access-equiv-fault: NUM_LANES := $(L4_LANES)
check-lp-access-equiv-fault: $(LP_DESIGN) $(ECO2_SYNTH)
	grep -q "command_gate" $(LP_SRC)/rtl/mtr_access.sv || { echo "FAIL $(LP_SRC) has no access unit gate"; exit 1; }
	rm -rf $(LP_ACCESS_FAULT) && mkdir -p $(LP_ACCESS_FAULT)/synth
	cp -r $(LP_SRC)/rtl $(LP_ACCESS_FAULT)/
	sed -i 's/\.enable(new_write)/.enable(new_write \&\& !(|op_valid))/' $(LP_ACCESS_FAULT)/rtl/mtr_access.sv
	! cmp -s $(LP_SRC)/rtl/mtr_access.sv $(LP_ACCESS_FAULT)/rtl/mtr_access.sv
	$(call synth_run_in,$(LP_ACCESS_FAULT)/synth,$(addprefix $(LP_ACCESS_FAULT)/,$(RTL_FILES))) > $(LP_ACCESS_FAULT)/synth.log 2>&1
	! $(call equiv_run_on,$(LP_ACCESS_FAULT)/synth/mtr.v,$(ECO2_SYNTH_DIR)/stages,$(LP_ACCESS_FAULT)/equiv,$(ECO2_RTL),$(ECO2_SYNTH)) \
		> $(LP_ACCESS_FAULT)/equiv.log 2>&1
	grep "$(equiv_reference_passed)" $(LP_ACCESS_FAULT)/equiv.log
	grep "$(equiv_netlist_failed)" $(LP_ACCESS_FAULT)/equiv.log
	@echo "the proof against release 1.4's RTL failed on the write command gate that misses a load"

# The access unit's sources are a trial's, so both run in its folder.
.PHONY: lp-access-proof

lp-access-proof:
	$(MAKE) --no-print-directory lp-equiv-release check-lp-access-equiv-fault LP_TRIAL=access

lp-equiv-release: NUM_LANES := $(L4_LANES)
lp-equiv-release: $(LP_SYNTH) $(ECO2_SYNTH)
	$(call equiv_run_on,$(LP_SYNTH),$(ECO2_SYNTH_DIR)/stages,$(LP_SOURCE_DIR)/equiv/release_1.4,$(ECO2_RTL),$(ECO2_SYNTH))

lp-equiv-place lp-equiv: NUM_LANES := $(L4_LANES)

lp-equiv-place: lp-place
	$(call equiv_run_on,$(LP_LAYOUT)/6_place_repair.v,$(LP_SYNTH_DIR)/stages,$(LP_LAYOUT_DIR)/equiv/place,$(LP_RTL))

lp-equiv: lp-layout
	$(call equiv_run_on,$(LP_FINAL).v,$(LP_SYNTH_DIR)/stages,$(LP_LAYOUT_DIR)/equiv/final,$(LP_RTL))

# EARLY SIGN-OFF
lp-early: lp-place $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(LP_CONFIG) --early $(LP_LAYOUT)/6_place_repair.def --out $(BUILD)/signoff/lp-early -j $(THREADS)

# CHECKS
# The project's own checks as on release 1.3's layout: floorplan, clock trees
# at the tree and routed, GDS stack, feed points, scan shift through every
# chain with the clocks together and apart, the four-state reset check and
# the SLVT share.
.PHONY: lp-checks lp-crossings check-lp-spares lp-image signoff-lp

lp-checks: lp-layout
	$(call lp_make,check-floorplan check-clock-tree check-gds check-sources scan-shift reset-x vt-share,$(LP_LAYOUT),\
		-o $(LP_LAYOUT)/5_scan_stitch.odb)

# CROSSINGS
# Setup and hold between the registers of clk and axi_clk, each corner in a
# session of its own, beside release 1.0's; no slack may be negative.
LP_CROSSINGS := $(LP_LAYOUT_DIR)/crossings
LP_CROSSING_TABLES := $(foreach corner,$(G1_CROSSING_CORNERS),$(LP_CROSSINGS)/mtr_l4_lp_$(corner).tsv)

$(LP_CROSSINGS)/mtr_l4_lp_%.tsv: FORCE | lp-layout
	@mkdir -p $(LP_CROSSINGS)/logs
	@rm -f $@
	cd $(LP_ROOT) && CROSSING_CORNER=$* CROSSING_TABLE=$(CURDIR)/$@ PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(LP_LAYOUT) \
		$(layout_shell) $(G1)/crossings.tcl > $(CURDIR)/$(LP_CROSSINGS)/logs/mtr_l4_lp_$*.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(LP_CROSSINGS)/logs/mtr_l4_lp_$*.log; rm -f $(CURDIR)/$@; exit 1; }

lp-crossings: $(G1_RELEASE_TABLES) $(LP_CROSSING_TABLES)
	python3 scripts/check_crossings.py --release $(G1_RELEASE_TABLES) --grade $(LP_CROSSING_TABLES) --name mtr_l4_lp \
		--full-reduction 0 --latch-reduction 0 | tee $(LP_CROSSINGS)/check.txt

# SPARE CELLS
# Release 1.3's 200 spares and 60 ties, all open, on the final layout.
check-lp-spares: lp-layout
	python3 scripts/check_spares.py --def $(LP_FINAL).def --settings $(LP_ROOT)/flow/settings.tcl \
		--counts $(LP_SYNTH_DIR)/counts.txt --platform $(LAYOUT_PLATFORM)

# PICTURE
lp-image: lp-layout
	$(call lp_make,layout-image,$(LP_LAYOUT),-o $(LP_LAYOUT)/5_scan_stitch.odb LAYOUT_DEF=$(LP_FINAL).def)
	cp $(LP_LAYOUT)/layout.png $(LP_LAYOUT_DIR)/l4_lp.png

# RELEASED LAYOUT
# The DEF of run lp-1, which the release's later runs repeat byte for byte.
LP_RELEASE_DEF_MD5 := d8385ae8fb4393d05c1be933475bcdfb

.PHONY: check-lp-release-def check-lp-release-def-fault

check-lp-release-def: lp-layout
	@$(call eco2_def_check,$(LP_RELEASE_DEF_MD5),$(LP_FINAL).def,1.5)

check-lp-release-def-fault: lp-layout
	@mkdir -p $(LP_DIR)/release_def
	sed '0,/^DESIGN mtr ;/s//DESIGN mtr  ;/' $(LP_FINAL).def > $(LP_DIR)/release_def/changed.def
	! cmp -s $(LP_FINAL).def $(LP_DIR)/release_def/changed.def
	! ( $(call eco2_def_check,$(LP_RELEASE_DEF_MD5),$(LP_DIR)/release_def/changed.def,1.5) ) \
		> $(LP_DIR)/release_def/changed.log 2>&1
	grep -q "FAILED" $(LP_DIR)/release_def/changed.log
	@echo "the DEF check of release 1.5 failed on a changed copy"

# POWER GRID
# The release keeps release 1.4's grid: the special nets of both DEFs must be
# the same, line for line.
LP_GRID := $(LP_LAYOUT_DIR)/grid

# $(call lp_special_nets,DEF): the DEF's SPECIALNETS section
lp_special_nets = sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(1)

# $(call lp_grid_check,DEF,FOLDER): exit 1 unless DEF's special nets are release 1.4's
lp_grid_check = mkdir -p $(2) && $(call lp_special_nets,$(1)) > $(2)/release_1.5.txt && \
	$(call lp_special_nets,$(ECO2_FINAL).def) > $(2)/release_1.4.txt && \
	test -s $(2)/release_1.4.txt && test -s $(2)/release_1.5.txt && \
	if cmp -s $(2)/release_1.4.txt $(2)/release_1.5.txt; then \
		echo "PASS $(1): special nets equal to release 1.4's, $$(wc -l < $(2)/release_1.5.txt) lines"; \
	else echo "FAIL $(1): special nets differ from release 1.4's"; false; fi

.PHONY: check-lp-grid check-lp-grid-fault

check-lp-grid: lp-layout | eco2-layout
	@$(call lp_grid_check,$(LP_FINAL).def,$(LP_GRID))

# The check must fail on a copy with one strap's width changed.
check-lp-grid-fault: lp-layout | eco2-layout
	@mkdir -p $(LP_GRID)/faults
	awk '/^SPECIALNETS/ { inside = 1 } inside && !done && / ROUTED M6 / { sub(/ ROUTED M6 [0-9]+ /, " ROUTED M6 999 "); done = 1 } 1' \
		$(LP_FINAL).def > $(LP_GRID)/faults/strap.def
	! cmp -s $(LP_FINAL).def $(LP_GRID)/faults/strap.def
	! ( $(call lp_grid_check,$(LP_GRID)/faults/strap.def,$(LP_GRID)/faults) ) > $(LP_GRID)/faults/strap.log
	grep "^FAIL .*strap.def: special nets differ from release 1.4's" $(LP_GRID)/faults/strap.log
	@echo "the grid check failed on a strap of another width"

# SIGN-OFF
signoff-lp: lp-layout $(LP_DESIGN) $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(LP_CONFIG) -D layout=$(LP_LAYOUT) --out $(BUILD)/signoff/mtr_l4_lp$(if $(LP_TRIAL),-$(LP_TRIAL)) \
		-j $(THREADS) $(SIGNOFF_FLAGS)

include $(LP)/breakdown.mk
include $(LP)/views.mk $(LP)/drc.mk $(LP)/hold.mk

endif

ifdef LP

# BREAKDOWN OF THE RELEASE'S LAYOUT
# Sign-off's power of the layout (or a trial's) by the same classes as
# release 1.4's.
LP_SIGNOFF := $(BUILD)/signoff/$(if $(LP_TRIAL),lp-trial-$(LP_TRIAL),mtr_l4_lp)

.PHONY: lp-layout-breakdown lp-trial-signoff lp-trial-one lp-trial

lp-layout-breakdown: | lp-layout
	test -s $(LP_SIGNOFF)/report.json || { echo "FAIL no sign-off of $(LP_LAYOUT) in $(LP_SIGNOFF)"; exit 1; }
	$(call lp_breakdown,$(LP_FINAL).odb,$(LP_SIGNOFF),$(LP_LAYOUT_DIR)/breakdown/mtr_l4_lp,$(LP_CONFIG))

# TRIALS
# Each trial is laid out to GDS and judged by sign-off's slack, clock and
# power checks, each in a folder of its own, at three threads so that four
# run side by side. The table sets each against release 1.4 and base_ports.
LP_TRIALS := base base_ports macros chains gates sizing slew45 slew55 small_buffers small_slew45 \
	chains_tree chains_tree_gates chains_tree60 rtl rtl_access access
LP_TRIAL_THREADS := 3

lp-trial-signoff: lp-layout $(LP_DESIGN) $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(LP_CONFIG) -D layout=$(LP_LAYOUT) --only power,clocks,slack --out $(LP_SIGNOFF) -j $(THREADS) \
		> $(LP_LAYOUT_DIR)/signoff.log 2>&1 || test $$? -eq 1
	grep "^figures\|^PASS\|^FAIL" $(LP_LAYOUT_DIR)/signoff.log

lp-trial-one: lp-trial-signoff
	$(MAKE) --no-print-directory lp-layout-breakdown LP_TRIAL=$(LP_TRIAL) THREADS=$(THREADS)

lp-trial-%: FORCE
	rm -f $(LP_DIR)/trial/$*/breakdown/mtr_l4_lp.tsv
	$(MAKE) --no-print-directory lp-trial-one LP_TRIAL=$* THREADS=$(LP_TRIAL_THREADS) > $(LP_DIR)/trial/$*.log 2>&1 || \
		{ tail -20 $(LP_DIR)/trial/$*.log; exit 1; }

# A trial that stops in a stage does not stop the others. The table lists it
# as unfinished, and the target then fails.
lp-trial: lp-breakdown
	@mkdir -p $(LP_DIR)/trial
	$(MAKE) --no-print-directory lp-synth LP_TRIAL=base
	$(MAKE) --no-print-directory lp-synth LP_TRIAL=rtl
	$(MAKE) --no-print-directory lp-synth LP_TRIAL=access
	$(MAKE) --no-print-directory -k -j 4 $(addprefix lp-trial-,$(LP_TRIALS)) || true
	python3 scripts/lp_trials.py --release $(LP_BREAKDOWN)/release_1.4.tsv:$(LP_BREAKDOWN_SIGNOFF) \
		--layout release=$(LP_DIR)/breakdown/mtr_l4_lp.tsv:$(BUILD)/signoff/mtr_l4_lp --against base_ports --against release \
		$(foreach trial,$(LP_TRIALS),$(trial)=$(LP_DIR)/trial/$(trial)/breakdown/mtr_l4_lp.tsv:$(BUILD)/signoff/lp-trial-$(trial)) \
		| tee $(LP_DIR)/trial/table.txt

endif
