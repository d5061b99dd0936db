# RELEASE 1.3: THE FOUR-LANE DERIVATIVE (mtr_l4)
# Release 1.1's function with four lanes and eight register files, at release
# 1.0's clocks, in an outline of its own. The sources are ECO 1's patched copy
# with the derivative's lane-count patches after it.
#
# Release 1.0's flow runs unchanged from a shadow root in build/l4/root, with
# flow/settings.tcl made of release 1.0's settings followed by the
# derivative's. The derivative's own stages run between the frozen ones, on
# three layout folders: base (floorplan, grid, scan swap), place (placement
# and scan stitch) and layout (repair to GDS). Each own stage reads the last
# database of one folder and writes the first of the next.
L4 := derivative/l4
L4_LANES := 4
L4_DIR := $(BUILD)/l4
L4_STAMPS := $(L4_DIR)/stamps
L4_SRC := $(L4_DIR)/src
L4_PATCHES := $(ECO1)/rtl.patch $(ECO1)/bench.patch $(L4)/rtl.patch $(L4)/bench.patch $(L4)/checks.patch
L4_COPIED := rtl model tb tests macros
L4_DESIGN := $(L4_DIR)/design.json
L4_RTL := $(addprefix $(L4_SRC)/,$(RTL_FILES))
L4_SETTINGS := $(L4)/settings.tcl
L4_CONFIG := signoff/mtr_l4.toml
L4_SOURCES := signoff/mtr_l4.sources.toml

L4_SYNTH_DIR := $(L4_DIR)/synth
L4_SYNTH := $(L4_SYNTH_DIR)/mtr.v

L4_ROOT := $(L4_DIR)/root
L4_ROOT_LINKS := Makefile tools scripts eco grade derivative macros model rtl tb design.json signoff
L4_BASE := $(L4_DIR)/base
L4_PLACE := $(L4_DIR)/place
L4_LAYOUT := $(L4_DIR)/layout
L4_FINAL := $(L4_LAYOUT)/10_eco
L4_VIEWS := $(L4_DIR)/views
L4_GATE_DIR := $(L4_DIR)/gate_sim

# $(call l4_make,TARGETS,FOLDER,SETTINGS): release 1.0's make targets in the shadow root, on the
# derivative's netlist and one of its layout folders
l4_make = $(MAKE) --no-print-directory -C $(L4_ROOT) -o $(L4_SYNTH) $(1) NUM_LANES=$(L4_LANES) LAYOUT_DIR=$(2) \
	LAYOUT_NETLIST=$(L4_SYNTH) VIEWS_DIR=$(L4_VIEWS) GATE_DIR=$(L4_GATE_DIR) GATE_NETLIST=$(L4_FINAL).v \
	SCAN_REPORT=$(L4_PLACE)/reports/5_scan_stitch.txt SOURCES=$(L4_SOURCES) $(3)

.PHONY: l4-src l4-root l4-synth l4-bench l4-full-bench

# SOURCES
# The reset check's own bench takes the lane count too, so the derivative's
# project checks run from the patched copy of tests/.
$(L4_STAMPS)/src.sha: FORCE
	$(call stamp,sha256sum $(L4_PATCHES) $(L4)/design.json scripts/relocate_design.py; \
		find $(L4_COPIED) -type f -print0 | sort -z | xargs -0 sha256sum)

$(L4_DESIGN): $(L4_STAMPS)/src.sha
	rm -rf $(L4_SRC)
	mkdir -p $(L4_SRC)
	cp -r $(L4_COPIED) $(L4_SRC)/
	for patch in $(L4_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(L4_SRC) < $$patch || exit 1; \
	done
	! find $(L4_SRC) -name '*.rej' | grep .
	python3 scripts/relocate_design.py $(L4)/design.json --root $(L4_SRC) --out $@

l4-src: $(L4_DESIGN)

# SHADOW ROOT
# Rewritten only where its content changes, so that the flow's stages follow
# content and not dates.
l4-root: $(L4_DESIGN)
	@mkdir -p $(L4_ROOT)/flow
	@for item in $(L4_ROOT_LINKS) constraints; do ln -sfn $(CURDIR)/$$item $(L4_ROOT)/$$item; done
	@ln -sfn $(CURDIR)/$(L4_SRC)/tests $(L4_ROOT)/tests
	@ln -sfn $(CURDIR)/$(BUILD) $(L4_ROOT)/build
	@for file in flow/*; do \
		test "$$file" = flow/settings.tcl || ln -sfn $(CURDIR)/$$file $(L4_ROOT)/$$file; \
	done
	@cat flow/settings.tcl $(L4_SETTINGS) > $(L4_ROOT)/flow/settings.tcl.new
	@if cmp -s $(L4_ROOT)/flow/settings.tcl.new $(L4_ROOT)/flow/settings.tcl; then \
		rm $(L4_ROOT)/flow/settings.tcl.new; else mv $(L4_ROOT)/flow/settings.tcl.new $(L4_ROOT)/flow/settings.tcl; fi

# SYNTHESIS
# Release 1.0's script, constraints and effort, with four lanes.
$(L4_STAMPS)/synth.sha: $(L4_DESIGN) $(STACK_TECH_LEF) FORCE
	$(call stamp,sha256sum $(L4_STAMPS)/src.sha $(FUNC_SDC) tools/synth.tcl $(STAMP_DIR)/stack.sha; \
		echo lanes $(L4_LANES) vt $(SYNTH_VT) effort $(SYNTH_EFFORT); $(synth_version))

$(L4_SYNTH): NUM_LANES := $(L4_LANES)
$(L4_SYNTH): $(L4_STAMPS)/synth.sha
	rm -rf $(L4_SYNTH_DIR)
	mkdir -p $(L4_SYNTH_DIR)
	$(call synth_run_in,$(L4_SYNTH_DIR),$(L4_RTL)) 2>&1 | tee $(L4_SYNTH_DIR)/synth.log
	test -s $@
	cat $(L4_SYNTH_DIR)/counts.txt

l4-synth: $(L4_SYNTH)

# BENCH
# The derivative's lock, description and bench at four lanes (CI), and with
# coverage and mutants on its RTL.
l4-bench: $(L4_DESIGN)
	signoff run $(L4_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/l4-bench -j $(THREADS)

l4-full-bench: $(L4_DESIGN)
	signoff run $(L4_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/l4-full-bench -j $(THREADS)

# LAYOUT
# Floorplan, grid and scan swap; the spare cells; placement and scan stitch;
# the test-enable tree; then repair, the tree, routing, the ECO stage and GDS.
l4_stage_env = cd $(L4_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) NETLIST=$(L4_SYNTH) SDC=$(LAYOUT_SDC)

# $(call l4_own_stage,SCRIPT,FROM FOLDER,TO FOLDER): one of the derivative's own stages, which reads
# the last database of one folder and saves the first of the next
define l4_own_stage
	@mkdir -p $(3)/logs
	$(l4_stage_env) LAYOUT_DIR=$(2) STAGE_OUT=$(3) $(layout_shell) $(1) > $(3)/logs/$(notdir $(basename $(1))).log 2>&1 || \
		{ tail -20 $(3)/logs/$(notdir $(basename $(1))).log; rm -f $@; exit 1; }
	@grep -h "^spare\|^test enable\|^worst" $(3)/logs/$(notdir $(basename $(1))).log || true
endef

.PHONY: l4-base l4-spares l4-stitch l4-test-enable l4-place l4-layout

l4-base: $(L4_SYNTH) l4-root
	$(call l4_make,scan-swap,$(L4_BASE))

$(L4_STAMPS)/spares.sha: l4-base FORCE
	$(call stamp,sha256sum $(L4)/spares.tcl $(L4_ROOT)/flow/settings.tcl flow/common.tcl $(L4_BASE)/3_scan_swap.odb)

$(L4_PLACE)/3_scan_swap.odb: $(L4_STAMPS)/spares.sha
	$(call l4_own_stage,$(L4)/spares.tcl,$(L4_BASE),$(L4_PLACE))

l4-spares: $(L4_PLACE)/3_scan_swap.odb

l4-stitch: l4-spares
	$(call l4_make,scan-stitch,$(L4_PLACE),-o $(L4_PLACE)/3_scan_swap.odb)

$(L4_STAMPS)/test_enable.sha: l4-stitch FORCE
	$(call stamp,sha256sum $(L4)/test_enable.tcl $(L4_ROOT)/flow/settings.tcl flow/common.tcl $(L4_PLACE)/5_scan_stitch.odb)

$(L4_LAYOUT)/5_scan_stitch.odb: $(L4_STAMPS)/test_enable.sha
	$(call l4_own_stage,$(L4)/test_enable.tcl,$(L4_PLACE),$(L4_LAYOUT))

l4-test-enable: $(L4_LAYOUT)/5_scan_stitch.odb

l4-place: l4-test-enable
	$(call l4_make,place-repair check-floorplan,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb)

l4-layout: l4-place
	$(call l4_make,gds,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb)

# FEED POINTS
# Generated into the derivative's own sources file from its grid, which the
# grid stage fixes.
l4-sources: l4-layout
	$(call l4_make,sources,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb)

# PATH CLASSES
# The worst setup path of each class at SS, with cell and wire delay, placed
# (ideal clocks) and routed.
l4_classes = cd $(L4_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(L4_LAYOUT) CLASS_STAGE=$(1) \
	$(layout_shell) $(G1)/path_classes.tcl > $(L4_LAYOUT)/logs/classes_$(1).log 2>&1 || \
	{ tail -20 $(L4_LAYOUT)/logs/classes_$(1).log; exit 1; }; grep "^class" $(L4_LAYOUT)/logs/classes_$(1).log

.PHONY: l4-classes-place l4-classes l4-equiv-place l4-equiv l4-early l4-checks check-l4-floorplan-fault \
	l4-crossings check-l4-crossings-fault l4-image signoff-l4

l4-classes-place: l4-place
	$(call l4_classes,6_place_repair)

l4-classes: l4-layout l4-classes-place
	$(call l4_classes,10_eco)

# EQUIVALENCE
# The placed netlist (in CI) and the routed one (at sign-off) against the
# derivative's RTL.
l4-equiv-place l4-equiv: NUM_LANES := $(L4_LANES)

l4-equiv-place: l4-place
	$(call equiv_run_on,$(L4_LAYOUT)/6_place_repair.v,$(L4_SYNTH_DIR)/stages,$(L4_DIR)/equiv/place,$(L4_RTL))

l4-equiv: l4-layout
	$(call equiv_run_on,$(L4_FINAL).v,$(L4_SYNTH_DIR)/stages,$(L4_DIR)/equiv/final,$(L4_RTL))

# CHECKS
l4-early: l4-place $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(L4_CONFIG) --early $(L4_LAYOUT)/6_place_repair.def --out $(BUILD)/signoff/l4-early -j $(THREADS)

# The project's own checks on the derivative's layout: floorplan at its rule,
# clock trees at the tree and routed, GDS stack, feed points, scan shift
# through every chain, the four-state reset check and the SLVT share.
l4-checks: l4-layout
	$(call l4_make,check-floorplan check-clock-tree check-gds check-sources scan-shift reset-x vt-share,$(L4_LAYOUT),\
		-o $(L4_LAYOUT)/5_scan_stitch.odb)

# The floorplan check must fail on the derivative's placement with the die a
# site wider than its settings and with a utilization rule that the outline
# was not sized by.
L4_FAULTS := $(L4_DIR)/faults

check-l4-floorplan-fault: l4-place
	@mkdir -p $(L4_FAULTS)
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 125118 \2 ) ;/' $(L4_LAYOUT)/6_place_repair.def \
		> $(L4_FAULTS)/wide_die.def
	! cmp -s $(L4_LAYOUT)/6_place_repair.def $(L4_FAULTS)/wide_die.def
	! python3 scripts/check_floorplan.py --def $(L4_FAULTS)/wide_die.def --netlist $(L4_SYNTH) \
		--settings $(L4_ROOT)/flow/settings.tcl --platform $(LAYOUT_PLATFORM) > $(L4_FAULTS)/wide_die.log
	grep "^FAIL die outline: 125.118 x 85.320" $(L4_FAULTS)/wide_die.log
	sed 's/^set utilization_rule .*/set utilization_rule 0.55/' $(L4_ROOT)/flow/settings.tcl > $(L4_FAULTS)/rule.tcl
	! cmp -s $(L4_ROOT)/flow/settings.tcl $(L4_FAULTS)/rule.tcl
	! python3 scripts/check_floorplan.py --def $(L4_LAYOUT)/6_place_repair.def --netlist $(L4_SYNTH) \
		--settings $(L4_FAULTS)/rule.tcl --platform $(LAYOUT_PLATFORM) > $(L4_FAULTS)/rule.log
	grep "^FAIL utilization at synthesis at the rule of 55.0%" $(L4_FAULTS)/rule.log
	@echo "the floorplan check failed on the wider die and on the wrong rule"

# CROSSINGS
# Setup and hold between the registers of clk and axi_clk, each corner in a
# session of its own, beside release 1.0's. The clocks are release 1.0's, so
# nothing comes off release 1.0's slack, and no slack may be negative.
L4_CROSSINGS := $(L4_DIR)/crossings
L4_CROSSING_TABLES := $(foreach corner,$(G1_CROSSING_CORNERS),$(L4_CROSSINGS)/mtr_l4_$(corner).tsv)

$(L4_CROSSINGS)/mtr_l4_%.tsv: FORCE | l4-layout
	@mkdir -p $(L4_CROSSINGS)/logs
	@rm -f $@
	cd $(L4_ROOT) && CROSSING_CORNER=$* CROSSING_TABLE=$(CURDIR)/$@ PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(L4_LAYOUT) \
		$(layout_shell) $(G1)/crossings.tcl > $(CURDIR)/$(L4_CROSSINGS)/logs/mtr_l4_$*.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(L4_CROSSINGS)/logs/mtr_l4_$*.log; rm -f $(CURDIR)/$@; exit 1; }

# $(call l4_check_crossings,DERIVATIVE TABLES)
l4_check_crossings = python3 scripts/check_crossings.py --release $(G1_RELEASE_TABLES) --grade $(1) --name derivative \
	--full-reduction 0 --latch-reduction 0

l4-crossings: $(G1_RELEASE_TABLES) $(L4_CROSSING_TABLES)
	$(call l4_check_crossings,$(L4_CROSSING_TABLES)) | tee $(L4_CROSSINGS)/check.txt

# The check must fail on a copy of the fast table with the hold slack from
# axi_clk to clk between flops at -1 ps.
check-l4-crossings-fault: $(G1_RELEASE_TABLES) $(L4_CROSSING_TABLES)
	@mkdir -p $(L4_CROSSINGS)/faults
	awk -F'\t' -v OFS='\t' '$$2 == "axi_clk->clk" && $$3 == "flop" && $$4 == "hold" { $$5 = "-1.0" } 1' \
		$(L4_CROSSINGS)/mtr_l4_fast.tsv > $(L4_CROSSINGS)/faults/negative_fast.tsv
	! cmp -s $(L4_CROSSINGS)/mtr_l4_fast.tsv $(L4_CROSSINGS)/faults/negative_fast.tsv
	! $(call l4_check_crossings,$(L4_CROSSINGS)/mtr_l4_slow.tsv $(L4_CROSSINGS)/faults/negative_fast.tsv) \
		> $(L4_CROSSINGS)/faults/negative.log
	grep "^FAIL axi_clk->clk flop hold at fast: derivative slack -1.0 ps" $(L4_CROSSINGS)/faults/negative.log
	@echo "check_crossings failed on the negative hold slack"

# PICTURE
l4-image: l4-layout
	$(call l4_make,layout-image,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb LAYOUT_DEF=$(L4_FINAL).def)
	cp $(L4_LAYOUT)/layout.png $(L4_DIR)/l4.png

# SIGN-OFF
signoff-l4: l4-layout $(L4_DESIGN) $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(L4_CONFIG) --out $(BUILD)/signoff/mtr_l4 -j $(THREADS) $(SIGNOFF_FLAGS)

# SPARE CELLS
# The spares against the plan: kinds, count, groups in every lane column and
# in the shared area, ties, open outputs, names and fixed places, on the placed
# layout (CI) and on the final one.
l4_spare_check = python3 scripts/check_spares.py --def $(1) --settings $(L4_ROOT)/flow/settings.tcl \
	--counts $(L4_SYNTH_DIR)/counts.txt --platform $(LAYOUT_PLATFORM)

.PHONY: check-l4-spares-place check-l4-spares check-l4-spares-fault

check-l4-spares-place: l4-place
	$(call l4_spare_check,$(L4_LAYOUT)/6_place_repair.def)

check-l4-spares: l4-layout
	$(call l4_spare_check,$(L4_FINAL).def)

# The check must fail on a copy of the placed layout with one spare's output
# joined to a logic net and on one with lane 3's spares taken out.
L4_SPARE_DEF := $(L4_LAYOUT)/6_place_repair.def

check-l4-spares-fault: l4-place
	@mkdir -p $(L4_FAULTS)
	awk '/^COMPONENTS/ { part = "cells" } /^NETS/ { part = "nets" } \
		part == "cells" && spare == "" && $$2 ~ /^spare_/ && $$3 !~ /^TIE/ { spare = $$2 } \
		part == "nets" && !joined && $$1 == "-" && $$2 !~ /^spare_/ { sub(/- [^ ]+/, "& ( " spare " Y )"); joined = 1 } 1' \
		$(L4_SPARE_DEF) > $(L4_FAULTS)/spare_joined.def
	! cmp -s $(L4_SPARE_DEF) $(L4_FAULTS)/spare_joined.def
	! $(call l4_spare_check,$(L4_FAULTS)/spare_joined.def) > $(L4_FAULTS)/spare_joined.log
	grep "^FAIL every spare output open: 1 joined: spare_" $(L4_FAULTS)/spare_joined.log
	sed '/^COMPONENTS/,/^END COMPONENTS/{/^    - spare_l3g/d}' $(L4_SPARE_DEF) > $(L4_FAULTS)/spare_lane3.def
	! cmp -s $(L4_SPARE_DEF) $(L4_FAULTS)/spare_lane3.def
	! $(call l4_spare_check,$(L4_FAULTS)/spare_lane3.def) > $(L4_FAULTS)/spare_lane3.log
	grep "^FAIL lane 3 column has at least 4 spare groups: 0" $(L4_FAULTS)/spare_lane3.log
	@echo "check_spares failed on both faulty layouts"

# HAND-OFF VIEWS
# Release 1.0's set from the derivative's final layout, by release 1.0's view
# stages in the shadow root: GDS, LEF abstract, Liberty at SS, TT and FF,
# routed netlists with and without physical cells, SPEF at three corners and
# standalone constraints of both modes. Beside them the routed DEF, from which
# a later metal-only ECO starts, and the list of spare and tie cells written
# from the final database.
L4_VIEWS_LOGS := $(L4_VIEWS)/logs
L4_VIEWS_FAULTS := $(L4_VIEWS)/faults
L4_SPARE_LIST := $(L4_VIEWS)/mtr_spares.tsv
L4_HOLD_MODES := func shift
L4_HOLD_CORNERS := ss tt ff

.PHONY: l4-views check-l4-views check-l4-view-release check-l4-view-hold check-l4-spare-list check-l4-views-fault

l4-views: l4-layout
	$(call l4_make,views,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb)
	cp $(L4_FINAL).def $(L4_VIEWS)/mtr.def
	@mkdir -p $(L4_VIEWS_LOGS)
	$(l4_stage_env) LAYOUT_DIR=$(L4_LAYOUT) LAYOUT_FINAL=$(L4_FINAL) SPARE_LIST=$(L4_SPARE_LIST) \
		$(layout_shell) $(L4)/spare_list.tcl > $(L4_VIEWS_LOGS)/spare_list.log 2>&1 || \
		{ tail -20 $(L4_VIEWS_LOGS)/spare_list.log; rm -f $(L4_SPARE_LIST); exit 1; }
	@grep "^spare list:" $(L4_VIEWS_LOGS)/spare_list.log
	@ls -l $(L4_VIEWS)/mtr.def $(L4_SPARE_LIST)

# CHECKS ON THE VIEWS
# Release 1.0's checks (LEF pins against the layout, ports of every view,
# each view read in a session of its own, models against flat timing at SS
# and FF within 5 ps) and their faults, in the shadow root; hold inside the
# block with the views' constraints; the spare list against the DEF.
check-l4-views: check-l4-view-release check-l4-view-hold check-l4-spare-list check-l4-views-fault

# The spare cells' outputs are open by design, so their 200 output pins have
# no net. The SPEF read check asks each driver without parasitics for its
# net's loads, and for these pins the timer warns that NULL stands for nothing
# (STA-0106), once a pin. That warning may stand in the derivative's SPEF reads
# (each allowed line is printed as a note); every other warning still fails.
L4_VIEWS_READS := $(patsubst spef:%:SS,spef:%:SS:STA-0106,$(VIEWS_READS))

# A further check holds the warnings to one for each spare output.
L4_SPEF_READS := $(foreach corner,$(VIEWS_CORNERS),$(L4_VIEWS_LOGS)/read_spef_mtr_$(corner)_SS.log)

# $(call l4_open_outputs,LOG): exit 1 unless LOG has one STA-0106 warning for each spare output
l4_open_outputs = warnings=$$(grep -c '^\[WARNING STA-0106\]' $(1) || true); \
	spares=$$(awk -F'\t' '$$1 ~ /^spare_/ && $$2 !~ /^TIE/' $(L4_SPARE_LIST) | wc -l); \
	if [ "$$warnings" -eq "$$spares" ]; then echo "ok   $(1): $$warnings STA-0106 warnings for $$spares spare outputs"; \
	else echo "FAIL $(1): $$warnings STA-0106 warnings for $$spares spare outputs"; false; fi

check-l4-view-release: l4-views
	$(call l4_make,check-views,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb VIEWS_READS='$(L4_VIEWS_READS)')
	@for log in $(L4_SPEF_READS); do $(call l4_open_outputs,$$log); done

# $(call l4_hold_session,MODE,CORNER,SDC,LOG): the block timed from its views alone
l4_hold_session = cd $(L4_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) VIEWS_DIR=$(L4_VIEWS) VIEW_MODE=$(1) \
	VIEW_CORNER=$(2) VIEW_SDC=$(3) $(layout_shell) $(L4)/views_hold.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }

l4_hold_logs = $(foreach mode,$(L4_HOLD_MODES),$(foreach corner,$(L4_HOLD_CORNERS),\
	--log $(mode) $(corner) $(L4_VIEWS_LOGS)/hold_$(mode)_$(corner).log))

check-l4-view-hold: l4-views
	@mkdir -p $(L4_VIEWS_LOGS)
	@for mode in $(L4_HOLD_MODES); do for corner in $(L4_HOLD_CORNERS); do \
		$(call l4_hold_session,$$mode,$$corner,$(L4_VIEWS)/mtr_$$mode.sdc,$(L4_VIEWS_LOGS)/hold_$${mode}_$${corner}.log); \
	done; done
	python3 scripts/check_views_hold.py $(l4_hold_logs) | tee $(L4_VIEWS_LOGS)/hold.txt

check-l4-spare-list: l4-views
	python3 scripts/check_spare_list.py --list $(L4_SPARE_LIST) --def $(L4_FINAL).def | tee $(L4_VIEWS_LOGS)/spare_list.txt

# Each check must fail on a faulty view: release 1.0's five faults; the fast
# functional constraints with 30 ps more hold uncertainty on clk; the spare
# list with one row left out, and with one spare a site (0.054 um) east.
check-l4-views-fault: l4-views
	$(call l4_make,check-views-fault,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb)
	@mkdir -p $(L4_VIEWS_FAULTS)
	sed 's/^set_clock_uncertainty -hold 8.0000 clk$$/set_clock_uncertainty -hold 38.0000 clk/' $(L4_VIEWS)/mtr_func.sdc \
		> $(L4_VIEWS_FAULTS)/late_hold.sdc
	! cmp -s $(L4_VIEWS)/mtr_func.sdc $(L4_VIEWS_FAULTS)/late_hold.sdc
	$(call l4_hold_session,func,ff,$(L4_VIEWS_FAULTS)/late_hold.sdc,$(L4_VIEWS_FAULTS)/late_hold_session.log)
	! python3 scripts/check_views_hold.py --log func ff $(L4_VIEWS_FAULTS)/late_hold_session.log \
		> $(L4_VIEWS_FAULTS)/late_hold.log
	grep "^FAIL func ff: hold WNS -" $(L4_VIEWS_FAULTS)/late_hold.log
	awk -F'\t' '!dropped && $$1 ~ /^spare_l2g1_/ { dropped = $$1; next } 1' $(L4_SPARE_LIST) > $(L4_VIEWS_FAULTS)/spare_dropped.tsv
	! cmp -s $(L4_SPARE_LIST) $(L4_VIEWS_FAULTS)/spare_dropped.tsv
	! python3 scripts/check_spare_list.py --list $(L4_VIEWS_FAULTS)/spare_dropped.tsv --def $(L4_FINAL).def \
		> $(L4_VIEWS_FAULTS)/spare_dropped.log
	grep "^FAIL every spare_\* component of the DEF is listed: 1 missing: spare_l2g1_" $(L4_VIEWS_FAULTS)/spare_dropped.log
	awk -F'\t' -v OFS='\t' '!moved && $$1 ~ /^spare_s0_/ && $$2 !~ /^TIE/ { $$3 = sprintf("%.3f", $$3 + 0.054); moved = 1 } 1' \
		$(L4_SPARE_LIST) > $(L4_VIEWS_FAULTS)/spare_moved.tsv
	! cmp -s $(L4_SPARE_LIST) $(L4_VIEWS_FAULTS)/spare_moved.tsv
	! python3 scripts/check_spare_list.py --list $(L4_VIEWS_FAULTS)/spare_moved.tsv --def $(L4_FINAL).def \
		> $(L4_VIEWS_FAULTS)/spare_moved.log
	grep "^FAIL cell, place, orientation, status and group .*: 1 differ: spare_s0_.* at " $(L4_VIEWS_FAULTS)/spare_moved.log
	sed '0,/^\[WARNING STA-0106\]/s//&\n&/' $(L4_VIEWS_LOGS)/read_spef_mtr_ss_SS.log > $(L4_VIEWS_FAULTS)/extra_null.log
	! cmp -s $(L4_VIEWS_LOGS)/read_spef_mtr_ss_SS.log $(L4_VIEWS_FAULTS)/extra_null.log
	! ( $(call l4_open_outputs,$(L4_VIEWS_FAULTS)/extra_null.log) ) > $(L4_VIEWS_FAULTS)/extra_null.txt
	grep "^FAIL .*extra_null.log: 201 STA-0106 warnings for 200 spare outputs" $(L4_VIEWS_FAULTS)/extra_null.txt
	@echo "the derivative's view checks failed on all nine faulty inputs"

# DRC WINDOWS
# Sign-off's DRC deck reads 36 of the derivative's 117 windows in a draw set
# by a seed. Besides sign-off's own draw, the draws of these seeds are run on
# the final layout, each alone and in a folder of its own, and the windows
# that each read are found from the window files it leaves. Together the 63
# seeded draws and sign-off's read 107 of the 117 windows; the ten that none
# read hold almost no signal wires, and are listed with the route points of
# every window (run l4-drc-cover).
L4_DRC_SEEDS ?= $(shell seq 3 65)
L4_DRC_DRAWS := $(foreach seed,$(L4_DRC_SEEDS),$(BUILD)/signoff/l4-drc-seed$(seed)/report.json)
L4_DRC_COVER := $(L4_DIR)/drc_cover

.PHONY: l4-drc-draws l4-drc-cover check-l4-drc-cover-fault

$(BUILD)/signoff/l4-drc-seed%/report.json: $(L4_FINAL).gds $(L4_FINAL).def
	signoff run $(L4_CONFIG) --only drc --seed $* --out $(BUILD)/signoff/l4-drc-seed$* -j $(THREADS)

l4-drc-draws: $(L4_DRC_DRAWS)

# $(call l4_drc_windows,DRAW ARGUMENTS,TABLE): the windows of each draw, and those that none read
l4_drc_windows = $(LAYOUT_PYTHON) scripts/drc_windows.py --jobs $(THREADS) --gds $(L4_FINAL).gds $(1) --table $(2)

l4-drc-cover: l4-drc-draws
	@mkdir -p $(L4_DRC_COVER)
	test -s $(BUILD)/signoff/mtr_l4/drc/violations.txt || { echo "FAIL no sign-off draw: make signoff-l4 first"; exit 1; }
	$(call l4_drc_windows,--def $(L4_FINAL).def --draw signoff $(BUILD)/signoff/mtr_l4/drc \
		$(foreach seed,$(L4_DRC_SEEDS),--draw seed$(seed) $(BUILD)/signoff/l4-drc-seed$(seed)/drc),\
		$(L4_DRC_COVER)/windows.tsv) | tee $(L4_DRC_COVER)/cover.txt

# The window finder must fail on a draw whose window file lost its first
# metal, so that no square's shapes all lie in it, and whose folder holds no
# report to give the draw's verdict.
check-l4-drc-cover-fault: $(BUILD)/signoff/l4-drc-seed3/report.json
	@mkdir -p $(L4_DRC_COVER)/faults/drc
	$(LAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.delete_layer(layout.find_layer(19, 0)); layout.write(sys.argv[2])' \
		$(BUILD)/signoff/l4-drc-seed3/drc/window0.gds $(L4_DRC_COVER)/faults/drc/window0.gds
	! $(call l4_drc_windows,--draw faulty $(L4_DRC_COVER)/faults/drc,$(L4_DRC_COVER)/faults/windows.tsv) \
		> $(L4_DRC_COVER)/faults/cover.txt
	grep "^FAIL draw faulty: window0.gds matches 0 squares" $(L4_DRC_COVER)/faults/cover.txt
	grep "^FAIL draw faulty: drc unread" $(L4_DRC_COVER)/faults/cover.txt
	@echo "drc_windows failed on the window file without M1 and on the draw without a report"
