# RELEASE 1.2: THE 1 GHz SPEED GRADE (mtr_1g)
# Release 1.1's function (the RTL with ECO 1's patch, and any patch of the
# grade's own after it), synthesized and laid out for clk at 1000 ps and
# axi_clk at 2000 ps in release 1.0's outline, pins and power grid.
#
# Release 1.0's flow runs unchanged from a shadow root in build/1g/root: its
# scripts, make files and sources are links to the checkout, but for
# flow/settings.tcl, which is release 1.0's settings followed by the grade's,
# and constraints/mtr_func.sdc, which is the grade's functional constraints.
# Release 1.0's files and results are never touched.
G1 := grade/1g
G1_DIR := $(BUILD)/1g
G1_STAMPS := $(G1_DIR)/stamps
G1_SRC := $(G1_DIR)/src
G1_PATCHES := $(ECO1)/rtl.patch $(ECO1)/bench.patch $(sort $(wildcard $(G1)/rtl_*.patch))
G1_COPIED := rtl model tb tests macros
G1_DESIGN := $(G1_DIR)/design.json
G1_RTL := $(addprefix $(G1_SRC)/,$(RTL_FILES))
G1_SDC := constraints/mtr_1g_func.sdc
G1_SHIFT_SDC := constraints/mtr_shift.sdc
G1_SETTINGS := $(G1)/settings.tcl
G1_CONFIG := signoff/mtr_1g.toml

# Synthesis of the grade: its own constraints, at high effort, which builds
# wider carry networks where the clock needs them.
G1_SYNTH_EFFORT := high
G1_SYNTH_DIR := $(G1_DIR)/synth
G1_SYNTH := $(G1_SYNTH_DIR)/mtr.v

G1_ROOT := $(G1_DIR)/root
G1_ROOT_LINKS := Makefile tools scripts tests eco grade macros model rtl tb design.json signoff
G1_LAYOUT := $(G1_DIR)/layout
G1_FINAL := $(G1_LAYOUT)/10_eco
G1_VIEWS := $(G1_DIR)/views
G1_GATE_DIR := $(G1_DIR)/gate_sim

# $(call g1_make,TARGETS,SETTINGS): release 1.0's make targets in the shadow root, on the grade's
# netlist and folders
g1_make = $(MAKE) --no-print-directory -C $(G1_ROOT) -o $(G1_SYNTH) $(1) LAYOUT_DIR=$(G1_LAYOUT) \
	LAYOUT_NETLIST=$(G1_SYNTH) VIEWS_DIR=$(G1_VIEWS) GATE_DIR=$(G1_GATE_DIR) GATE_NETLIST=$(G1_FINAL).v \
	SCAN_REPORT=$(G1_LAYOUT)/reports/5_scan_stitch.txt $(2)

.PHONY: 1g-src 1g-root 1g-synth 1g-place 1g-layout 1g-classes-place 1g-classes 1g-equiv-place 1g-equiv 1g-early 1g-bench 1g-checks \
	1g-views 1g-image signoff-1g check-1g-floorplan-fault

# SOURCES
# Release 1.1's sources are ECO 1's patched copy; the grade's own patches, if
# any, follow ECO 1's.
$(G1_STAMPS)/src.sha: FORCE
	$(call stamp,sha256sum $(G1_PATCHES) $(G1)/design.json scripts/relocate_design.py; \
		find $(G1_COPIED) -type f -print0 | sort -z | xargs -0 sha256sum)

$(G1_DESIGN): $(G1_STAMPS)/src.sha
	rm -rf $(G1_SRC)
	mkdir -p $(G1_SRC)
	cp -r $(G1_COPIED) $(G1_SRC)/
	for patch in $(G1_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(G1_SRC) < $$patch || exit 1; \
	done
	! find $(G1_SRC) -name '*.rej' | grep .
	python3 scripts/relocate_design.py $(G1)/design.json --root $(G1_SRC) --out $@

1g-src: $(G1_DESIGN)

# SHADOW ROOT
# Rewritten only where its content changes, so that the flow's stages follow
# content and not dates.
1g-root:
	@mkdir -p $(G1_ROOT)/flow $(G1_ROOT)/constraints
	@for item in $(G1_ROOT_LINKS); do ln -sfn $(CURDIR)/$$item $(G1_ROOT)/$$item; done
	@ln -sfn $(CURDIR)/$(BUILD) $(G1_ROOT)/build
	@for file in flow/*; do \
		test "$$file" = flow/settings.tcl || ln -sfn $(CURDIR)/$$file $(G1_ROOT)/$$file; \
	done
	@cat flow/settings.tcl $(G1_SETTINGS) > $(G1_ROOT)/flow/settings.tcl.new
	@if cmp -s $(G1_ROOT)/flow/settings.tcl.new $(G1_ROOT)/flow/settings.tcl; then \
		rm $(G1_ROOT)/flow/settings.tcl.new; else mv $(G1_ROOT)/flow/settings.tcl.new $(G1_ROOT)/flow/settings.tcl; fi
	@ln -sfn $(CURDIR)/$(G1_SDC) $(G1_ROOT)/constraints/mtr_func.sdc
	@ln -sfn $(CURDIR)/$(G1_SHIFT_SDC) $(G1_ROOT)/constraints/mtr_shift.sdc

# SYNTHESIS
$(G1_STAMPS)/synth.sha: $(G1_DESIGN) $(STACK_TECH_LEF) FORCE
	$(call stamp,sha256sum $(G1_STAMPS)/src.sha $(G1_SDC) tools/synth.tcl $(STAMP_DIR)/stack.sha; \
		echo lanes $(NUM_LANES) vt $(SYNTH_VT) effort $(G1_SYNTH_EFFORT); $(synth_version))

$(G1_SYNTH): $(G1_STAMPS)/synth.sha
	rm -rf $(G1_SYNTH_DIR)
	mkdir -p $(G1_SYNTH_DIR)
	$(call synth_run_with,$(G1_SYNTH_DIR),$(G1_RTL),$(G1_SDC),$(G1_SYNTH_EFFORT)) 2>&1 | tee $(G1_SYNTH_DIR)/synth.log
	test -s $@
	cat $(G1_SYNTH_DIR)/counts.txt

1g-synth: $(G1_SYNTH)

# LAYOUT
# Floorplan to placement with scan, then the tree, routing, the ECO stage and
# GDS, each a stage of release 1.0's flow with the grade's settings.
1g-place: $(G1_SYNTH) 1g-root
	$(call g1_make,place-repair check-floorplan)

1g-layout: 1g-place
	$(call g1_make,gds)

# PATH CLASSES
# The worst setup path of each class of the pipeline and the bridge at SS,
# with cell and wire delay, placed (ideal clocks) and routed.
g1_classes = cd $(G1_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(G1_LAYOUT) CLASS_STAGE=$(1) \
	$(layout_shell) grade/1g/path_classes.tcl > $(G1_LAYOUT)/logs/classes_$(1).log 2>&1 || \
	{ tail -20 $(G1_LAYOUT)/logs/classes_$(1).log; exit 1; }; grep "^class" $(G1_LAYOUT)/logs/classes_$(1).log

1g-classes-place: 1g-place
	$(call g1_classes,6_place_repair)

1g-classes: 1g-layout 1g-classes-place
	$(call g1_classes,10_eco)

# EQUIVALENCE
# The placed netlist (in CI) and the routed one (at sign-off) against the
# grade's RTL.
1g-equiv-place: 1g-place
	$(call equiv_run_on,$(G1_LAYOUT)/6_place_repair.v,$(G1_SYNTH_DIR)/stages,$(G1_DIR)/equiv/place,$(G1_RTL))

1g-equiv: 1g-layout
	$(call equiv_run_on,$(G1_FINAL).v,$(G1_SYNTH_DIR)/stages,$(G1_DIR)/equiv/final,$(G1_RTL))

# CHECKS
# The grade's lock, description and bench at 1.0 ns, and its constraints and
# taps on the placed design. Its RTL is release 1.1's, whose coverage and
# mutants eco1-bench runs; the grade's full sign-off runs them at 1.0 ns.
1g-bench: $(G1_DESIGN)
	signoff run $(G1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/1g-bench -j $(THREADS)

1g-early: 1g-place $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(G1_CONFIG) --early $(G1_LAYOUT)/6_place_repair.def --out $(BUILD)/signoff/1g-early -j $(THREADS)

# The project's own checks on the grade's layout: floorplan with the grade's
# ceiling, clock trees at the tree and routed, GDS stack, scan shift through
# every chain, the four-state reset check and the SLVT share.
1g-checks: 1g-layout
	$(call g1_make,check-floorplan check-clock-tree check-gds check-sources scan-shift reset-x vt-share)

# The floorplan check must fail on the grade's placement with a ceiling
# below its utilization at synthesis.
G1_FAULTS := $(G1_DIR)/faults

check-1g-floorplan-fault: 1g-place
	@mkdir -p $(G1_FAULTS)
	sed 's/^set utilization_ceiling .*/set utilization_ceiling 0.50/' $(G1_ROOT)/flow/settings.tcl \
		> $(G1_FAULTS)/low_ceiling.tcl
	! cmp -s $(G1_ROOT)/flow/settings.tcl $(G1_FAULTS)/low_ceiling.tcl
	! python3 scripts/check_floorplan.py --def $(G1_LAYOUT)/6_place_repair.def --netlist $(G1_SYNTH) \
		--settings $(G1_FAULTS)/low_ceiling.tcl --platform $(LAYOUT_PLATFORM) > $(G1_FAULTS)/low_ceiling.log
	grep "^FAIL utilization at synthesis within the ceiling of 50.0%" $(G1_FAULTS)/low_ceiling.log
	@echo "the floorplan check failed on a ceiling below the grade's utilization"

1g-views: 1g-layout
	$(call g1_make,views check-views check-views-fault)

# PICTURE
1g-image: 1g-layout
	$(call g1_make,layout-image,LAYOUT_DEF=$(G1_FINAL).def)
	cp $(G1_LAYOUT)/layout.png $(G1_DIR)/release-1.2.png

# SIGN-OFF
signoff-1g: 1g-layout $(G1_DESIGN) $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(G1_CONFIG) --out $(BUILD)/signoff/mtr_1g -j $(THREADS) $(SIGNOFF_FLAGS)
