# LAYOUT STAGES
LAYOUT_DIR := build/layout
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps
LAYOUT_PLATFORM := build/platform/asap7_m7
LAYOUT_NETLIST := build/synth/mtr.v
LAYOUT_SDC := constraints/mtr_func.sdc
LAYOUT_SHARED := flow/common.tcl flow/settings.tcl
LAYOUT_PLATFORM_FILES := $(LAYOUT_PLATFORM)/setRC.tcl $(LAYOUT_PLATFORM)/openRoad/make_tracks.tcl \
	$(LAYOUT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
LAYOUT_DEF := $(LAYOUT_DIR)/6_place_repair.def
OPENROAD ?= openroad

layout_shell = $(if $(pnr_run),$(pnr_run),$(PNR))
layout_env = PLATFORM_DIR=$(LAYOUT_PLATFORM) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR)

.PHONY: floorplan grid scan-swap place scan-stitch place-repair layout check-floorplan \
	check-floorplan-fault check-flow-faults crossings layout-image FORCE

# Equivalence takes the routed netlist, the early run the placed design.
EQUIV_NETLIST := $(LAYOUT_DIR)/10_eco.v
EARLY_INPUT := $(LAYOUT_DEF)

$(LAYOUT_DEF) $(LAYOUT_DIR)/6_place_repair.v: $(LAYOUT_DIR)/6_place_repair.odb
	@test -s $@

# A stage's stamp holds the sums of its script, the shared settings, the
# constraints and the previous stage's database. It is rewritten only when one
# of them changes, so a stage reruns on new content and not on new dates.
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new; \
		if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# stage, files it is built from, further files whose content counts
define layout_stage
$(LAYOUT_STAMPS)/$(1).sha: $(2) FORCE
	$$(call layout_stamp,flow/$(1).tcl $(LAYOUT_SHARED) $(LAYOUT_SDC) $(2) $(3))
endef

$(eval $(call layout_stage,1_floorplan,$(LAYOUT_NETLIST) $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef,$(LAYOUT_PLATFORM_FILES)))
$(eval $(call layout_stage,2_grid,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,$(LAYOUT_DIR)/2_grid.odb))
$(eval $(call layout_stage,4_place,$(LAYOUT_DIR)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,$(LAYOUT_DIR)/4_place.odb))
$(eval $(call layout_stage,6_place_repair,$(LAYOUT_DIR)/5_scan_stitch.odb))

$(LAYOUT_DIR)/%.odb: $(LAYOUT_STAMPS)/%.sha
	@mkdir -p $(LAYOUT_DIR)/logs
	$(layout_env) $(layout_shell) flow/$*.tcl > $(LAYOUT_DIR)/logs/$*.log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/logs/$*.log; rm -f $@; exit 1; }
	@grep -h "^worst\|^scan\|^chain\|^core\|^pin pitch\|^synthesis\|straps\|^Design area\|GRT-9038\|^Total " $(LAYOUT_DIR)/logs/$*.log || true

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
grid: $(LAYOUT_DIR)/2_grid.odb
scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
place: $(LAYOUT_DIR)/4_place.odb
scan-stitch: $(LAYOUT_DIR)/5_scan_stitch.odb
place-repair: $(LAYOUT_DIR)/6_place_repair.odb
layout: place-repair

# CHECKS
check-floorplan: $(LAYOUT_DIR)/6_place_repair.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DEF) --netlist $(LAYOUT_NETLIST) \
		--settings flow/settings.tcl --platform $(LAYOUT_PLATFORM)

# The check must fail on a layout with one macro mirrored the wrong way, on
# one with a pin moved to the north edge and on one with a wider die.
check-floorplan-fault: $(LAYOUT_DIR)/6_place_repair.odb
	@mkdir -p $(LAYOUT_DIR)/faults
	sed '0,/fakeregfile_128x64 + FIXED \(.*\) FN/s//fakeregfile_128x64 + FIXED \1 N/' $(LAYOUT_DEF) \
		> $(LAYOUT_DIR)/faults/mirrored.def
	! cmp -s $(LAYOUT_DEF) $(LAYOUT_DIR)/faults/mirrored.def
	! python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/faults/mirrored.def --netlist $(LAYOUT_NETLIST) \
		--platform $(LAYOUT_PLATFORM) > $(LAYOUT_DIR)/faults/mirrored.log
	grep -q "^FAIL lane 0 state macro orientation" $(LAYOUT_DIR)/faults/mirrored.log
	grep -q "^FAIL lane 0 state macro pin edge clear of M5 tracks" $(LAYOUT_DIR)/faults/mirrored.log
	sed '/^    - req_valid\[0\] /,/FIXED\|PLACED/s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* ) N/\1 ( \2 $(shell \
		awk '/^DIEAREA/ {print $$8}' $(LAYOUT_DEF)) ) S/' $(LAYOUT_DEF) > $(LAYOUT_DIR)/faults/north_pin.def
	! cmp -s $(LAYOUT_DEF) $(LAYOUT_DIR)/faults/north_pin.def
	! python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/faults/north_pin.def --netlist $(LAYOUT_NETLIST) \
		--platform $(LAYOUT_PLATFORM) > $(LAYOUT_DIR)/faults/north_pin.log
	grep -q "^FAIL every pin on the south edge: req_valid\[0\]" $(LAYOUT_DIR)/faults/north_pin.log
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 139644 \2 ) ;/' $(LAYOUT_DEF) \
		> $(LAYOUT_DIR)/faults/wide_die.def
	! cmp -s $(LAYOUT_DEF) $(LAYOUT_DIR)/faults/wide_die.def
	! python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/faults/wide_die.def --netlist $(LAYOUT_NETLIST) \
		--platform $(LAYOUT_PLATFORM) > $(LAYOUT_DIR)/faults/wide_die.log
	grep -q "^FAIL die outline: 139.644 x 93.960" $(LAYOUT_DIR)/faults/wide_die.log
	@echo "check_floorplan failed on all three faulty layouts"

# The flow's own checks (constraints that match nothing, unconstrained
# endpoints, illegal macros, unconnected supplies, the grid's share of tracks)
# must each stop a stage run on a faulty copy of a saved stage.
FLOW_FAULTS := nothing:constraint.matches.nothing unconstrained:constraint.gaps \
	macro:illegal.macros.*overlaps supply:supply.pins.not.on.their.supply.net \
	grid:grid.takes.more.than.its.share

check-flow-faults: $(LAYOUT_DIR)/6_place_repair.odb
	@mkdir -p $(LAYOUT_DIR)/faults
	@for entry in $(FLOW_FAULTS); do \
		fault=$${entry%%:*}; message=$${entry#*:}; \
		if FAULT=$$fault $(layout_env) $(layout_shell) flow/fault.tcl > $(LAYOUT_DIR)/faults/$$fault.log 2>&1; then \
			echo "FAIL flow check missed fault $$fault"; exit 1; fi; \
		grep -q "$$message" $(LAYOUT_DIR)/faults/$$fault.log || \
			{ tail -5 $(LAYOUT_DIR)/faults/$$fault.log; echo "FAIL fault $$fault stopped without its message"; exit 1; }; \
		echo "flow check stopped on fault $$fault"; \
	done

# CROSSINGS
# Setup and hold between clk and axi_clk with the port skew in the uncertainty.
crossings: $(LAYOUT_DIR)/6_place_repair.odb
	$(layout_env) $(layout_shell) flow/report_crossings.tcl > $(LAYOUT_DIR)/reports/crossings.txt 2>&1 || \
		{ tail -5 $(LAYOUT_DIR)/reports/crossings.txt; exit 1; }
	grep "^crossing" $(LAYOUT_DIR)/reports/crossings.txt

# PICTURE
layout-image: $(LAYOUT_DIR)/6_place_repair.odb
	PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(LAYOUT_DIR)/layout.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -gui scripts/layout_image.tcl \
		> $(LAYOUT_DIR)/logs/layout_image.log 2>&1
	test -s $(LAYOUT_DIR)/layout.png

FORCE:

# CLOCK TREE, ROUTING AND FINISH
# From the tree on, the stages load the slow and the fast corner together.
LAYOUT_LATE := flow/corners.tcl $(LAYOUT_PLATFORM)/rcx_patterns.rules
LAYOUT_FINISH := $(LAYOUT_DIR)/9_finish
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(eval $(call layout_stage,7_cts,$(LAYOUT_DIR)/6_place_repair.odb,$(LAYOUT_LATE)))
$(eval $(call layout_stage,8_route,$(LAYOUT_DIR)/7_cts.odb,$(LAYOUT_LATE)))
$(eval $(call layout_stage,9_finish,$(LAYOUT_DIR)/8_route.odb,$(LAYOUT_LATE)))

$(LAYOUT_DIR)/7_cts.def $(LAYOUT_DIR)/reports/7_clock_arrivals.tsv: $(LAYOUT_DIR)/7_cts.odb
	@test -s $@
$(LAYOUT_DIR)/8_route.def $(LAYOUT_DIR)/8_route.v: $(LAYOUT_DIR)/8_route.odb
	@test -s $@
$(LAYOUT_FINISH).def $(LAYOUT_FINISH).v $(LAYOUT_FINISH).spef $(LAYOUT_DIR)/reports/9_clock_arrivals.tsv: $(LAYOUT_FINISH).odb
	@test -s $@

cts: $(LAYOUT_DIR)/7_cts.odb
route: $(LAYOUT_DIR)/8_route.odb
finish: $(LAYOUT_FINISH).odb

# ECO
# The final layout is the ECO stage's, a copy of the finished one when nothing fails.
include flow/eco.mk
LAYOUT_FINAL := $(LAYOUT_ECO)

# GDS
# The lists are taken when a recipe runs, after the stack has been derived.
GDS_TECH_LEF := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef
GDS_LEFS = $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(wildcard $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_LYT := $(LAYOUT_PLATFORM)/KLayout/asap7.lyt

$(LAYOUT_STAMPS)/gds.sha: $(LAYOUT_FINAL).def FORCE
	$(call layout_stamp,scripts/merge_gds.py $(LAYOUT_FINAL).def $(GDS_TECH_LEF) $(GDS_LEFS) $(GDS_CELLS) $(GDS_LYT))

# The register-file macro has no layout of its own and stays an empty cell.
$(LAYOUT_FINAL).gds: $(LAYOUT_STAMPS)/gds.sha
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(LAYOUT_FINAL).def --tech-lef $(GDS_TECH_LEF) --lef $(GDS_LEFS) \
		--gds $(GDS_CELLS) --lyt $(GDS_LYT) --allow-empty 'fakeregfile_.*' --out $@

gds: $(LAYOUT_FINAL).gds

.PHONY: cts route finish gds check-clock-tree check-clock-tree-fault check-gds check-gds-fault

# CHECKS AFTER THE TREE
check-clock-tree: $(LAYOUT_DIR)/reports/7_clock_arrivals.tsv $(LAYOUT_DIR)/reports/10_clock_arrivals.tsv
	python3 scripts/check_clock_tree.py $(LAYOUT_DIR)/reports/7_clock_arrivals.tsv
	python3 scripts/check_clock_tree.py $(LAYOUT_DIR)/reports/10_clock_arrivals.tsv

# The check must fail on the final table with the bridge's axi_clk registers clocked 40 ps later.
check-clock-tree-fault: $(LAYOUT_DIR)/reports/10_clock_arrivals.tsv
	@mkdir -p $(LAYOUT_DIR)/faults
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == "axi_clk" && $$4 == 1 { $$5 += 40; $$6 += 40 } 1' $< \
		> $(LAYOUT_DIR)/faults/late_axi_clk.tsv
	! cmp -s $< $(LAYOUT_DIR)/faults/late_axi_clk.tsv
	! python3 scripts/check_clock_tree.py $(LAYOUT_DIR)/faults/late_axi_clk.tsv > $(LAYOUT_DIR)/faults/late_axi_clk.log
	grep -q "^FAIL crossing gap" $(LAYOUT_DIR)/faults/late_axi_clk.log
	@echo "check_clock_tree failed on the late axi_clk table"

check-gds: $(LAYOUT_FINAL).gds
	$(LAYOUT_PYTHON) scripts/check_gds_stack.py $< --tech-lef $(GDS_TECH_LEF) --lyt $(GDS_LYT)

# The check must fail on a copy of the final GDS with one M8 shape added.
check-gds-fault: $(LAYOUT_FINAL).gds
	@mkdir -p $(LAYOUT_DIR)/faults
	$(LAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.top_cell().shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])' \
		$< $(LAYOUT_DIR)/faults/m8_shape.gds
	! $(LAYOUT_PYTHON) scripts/check_gds_stack.py $(LAYOUT_DIR)/faults/m8_shape.gds --tech-lef $(GDS_TECH_LEF) \
		--lyt $(GDS_LYT) > $(LAYOUT_DIR)/faults/m8_shape.log
	grep -q "^FAIL 1 shapes on 80/0 (M8)" $(LAYOUT_DIR)/faults/m8_shape.log
	@echo "check_gds_stack failed on the GDS with an M8 shape"

# HAND-OFF VIEWS
include flow/views.mk
