# ECO 2 HAND-OFF VIEWS
# Release 1.3's view set written from the ECO's routed layout by the same
# stages, in the derivative's shadow root, with timing models of the shift
# mode beside those of the functional mode, the routed DEF, the ECO's spare
# list and the per-layer XOR against release 1.3's GDS.
ifdef L4

ECO2_VIEWS := $(ECO2_DIR)/views
ECO2_VIEWS_LOGS := $(ECO2_VIEWS)/logs
ECO2_VIEWS_WORK := $(ECO2_VIEWS)/work
ECO2_VIEWS_FAULTS := $(ECO2_VIEWS)/faults
ECO2_VIEW_CORNERS := ss tt ff
ECO2_VIEW_MODES := func shift
ECO2_SHIFT_LIBS := $(foreach corner,$(ECO2_VIEW_CORNERS),$(ECO2_VIEWS)/mtr_shift_$(corner).lib)

# $(call eco2_views_make,TARGETS,SETTINGS): release 1.0's view targets on the ECO's layout
eco2_views_make = $(MAKE) --no-print-directory -C $(L4_ROOT) -o $(L4_SYNTH) -o $(ECO2_FINAL).odb -o $(ECO2_FINAL).gds \
	$(1) NUM_LANES=$(L4_LANES) LAYOUT_DIR=$(ECO2_LAYOUT) LAYOUT_NETLIST=$(L4_SYNTH) VIEWS_DIR=$(ECO2_VIEWS) \
	SOURCES=$(L4_SOURCES) $(2)

# $(call eco2_view_session,SCRIPT,LOG,SETTINGS): one session of the router's shell on the ECO's views
eco2_view_session = cd $(L4_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO2_LAYOUT) \
	LAYOUT_FINAL=$(ECO2_FINAL) VIEWS_DIR=$(ECO2_VIEWS) $(3) $(layout_shell) $(1) > $(CURDIR)/$(2) 2>&1 || \
	{ tail -20 $(CURDIR)/$(2); exit 1; }

.PHONY: eco2-views check-eco2-views check-eco2-view-release check-eco2-view-timing check-eco2-view-hold \
	check-eco2-view-spares check-eco2-view-warnings check-eco2-view-compare check-eco2-views-fault

# VIEWS
# The shift mode's models are written as the functional ones are, one corner
# a session from constraints without driving cells, into a folder of their
# own, and renamed so that their library names differ.
eco2-views: eco2-layout $(ECO2_SPARE_LIST) eco2-mask-xor
	$(call eco2_views_make,views)
	cp $(ECO2_FINAL).def $(ECO2_VIEWS)/mtr.def
	cp $(ECO2_CHECKS)/mask_xor.tsv $(ECO2_VIEWS)/mtr_mask_layers.tsv
	$(MAKE) --no-print-directory $(ECO2_SHIFT_LIBS)
	@ls -l $(ECO2_VIEWS)/mtr* $(ECO2_SPARE_LIST)

$(ECO2_VIEWS_WORK)/mtr_shift_model.sdc: $(ECO2_VIEWS)/mtr_shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO2_VIEWS)/mtr_shift_%.lib: $(ECO2_VIEWS_WORK)/mtr_shift_model.sdc $(ECO2_ROUTED) flow/views_corner.tcl flow/corners.tcl
	@mkdir -p $(ECO2_VIEWS_LOGS) $(ECO2_VIEWS_WORK)/shift
	$(call eco2_view_session,flow/views_corner.tcl,$(ECO2_VIEWS_LOGS)/corner_shift_$*.log,\
		VIEW_CORNER=$* SDC=$(CURDIR)/$< VIEWS_DIR=$(ECO2_VIEWS_WORK)/shift)
	@grep "^views $*:" $(ECO2_VIEWS_LOGS)/corner_shift_$*.log
	sed 's/^library (mtr_$*)/library (mtr_shift_$*)/' $(ECO2_VIEWS_WORK)/shift/mtr_$*.lib > $@.partial
	grep -q '^library (mtr_shift_$*)' $@.partial
	mv $@.partial $@

# CHECKS
check-eco2-views: check-eco2-view-release check-eco2-view-timing check-eco2-view-hold check-eco2-view-spares \
	check-eco2-view-warnings check-eco2-view-compare check-eco2-views-fault

# Release 1.0's pin and read checks, with the derivative's allowance for the
# open spare outputs in the SPEF reads and the shift models read too, and the
# ports of every view with all six models.
ECO2_VIEWS_READS := $(L4_VIEWS_READS) $(foreach corner,$(ECO2_VIEW_CORNERS),lib:mtr_shift_$(corner).lib:SS)
ECO2_SPEF_READS := $(foreach corner,$(ECO2_VIEW_CORNERS),$(ECO2_VIEWS_LOGS)/read_spef_mtr_$(corner)_SS.log)

check-eco2-view-release: eco2-views
	$(call eco2_views_make,check-view-pins check-view-read,VIEWS_READS='$(ECO2_VIEWS_READS)')
	python3 scripts/check_views_ports.py --verilog $(ECO2_VIEWS)/mtr.v --physical $(ECO2_VIEWS)/mtr_physical.v \
		--lef $(ECO2_VIEWS)/mtr.lef --lib $(foreach corner,$(ECO2_VIEW_CORNERS),$(ECO2_VIEWS)/mtr_$(corner).lib) \
		$(ECO2_SHIFT_LIBS)

# MODELS AGAINST FLAT TIMING
# Release 1.0's compare session at every corner in both modes, each mode with
# its own models and constraints; every arc within 5 ps.
# $(call eco2_compare,MODE,CORNER)
eco2_compare = $(call eco2_view_session,flow/view_compare.tcl,$(ECO2_VIEWS_WORK)/compare_$(1)_$(2).log,\
	VIEW_CORNER=$(2) VIEW_WORK=$(ECO2_VIEWS_WORK)/$(1) VIEW_TABLE=$(ECO2_VIEWS_WORK)/compare_$(1)_$(2).tsv \
	VIEW_SDC=$(ECO2_VIEWS)/mtr_$(1).sdc VIEW_MODEL=$(ECO2_VIEWS)/mtr_$(if $(filter shift,$(1)),shift_)$(2).lib)

eco2_compare_arguments = $(foreach corner,$(ECO2_VIEW_CORNERS),--corner $(ECO2_VIEWS_WORK)/compare_$(1)_$(corner).tsv \
	$(ECO2_VIEWS_WORK)/compare_$(1)_$(corner).log $(ECO2_VIEWS)/mtr_$(if $(filter shift,$(1)),shift_)$(corner).lib)

check-eco2-view-timing: eco2-views
	@mkdir -p $(ECO2_VIEWS_WORK)/func $(ECO2_VIEWS_WORK)/shift
	$(foreach mode,$(ECO2_VIEW_MODES),$(foreach corner,$(ECO2_VIEW_CORNERS),$(call eco2_compare,$(mode),$(corner));))
	python3 scripts/compare_views_timing.py $(call eco2_compare_arguments,func) | tee $(ECO2_VIEWS_LOGS)/compare_func.txt
	python3 scripts/compare_views_timing.py $(call eco2_compare_arguments,shift) | tee $(ECO2_VIEWS_LOGS)/compare_shift.txt
	@awk '/: worst .* difference/ { value = $$5 + 0; size = value < 0 ? -value : value; \
		if (size >= largest) { largest = size; line = FILENAME ": " $$0 } } \
		END { if (line == "") { print "FAIL no worst difference found"; exit 1 } print "largest model-to-flat difference, " line }' \
		$(ECO2_VIEWS_LOGS)/compare_func.txt $(ECO2_VIEWS_LOGS)/compare_shift.txt | tee $(ECO2_VIEWS_LOGS)/compare.txt

# HOLD FROM THE VIEWS ALONE
# The derivative's sessions, each followed by setup and hold at the edited
# endpoints; the worst of those is given beside the block's worst.
# $(call eco2_hold_session,MODE,CORNER,SDC,LOG)
eco2_hold_session = $(call eco2_view_session,$(ECO2)/views_endpoints.tcl,$(4),VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3) \
	NUM_LANES=$(L4_LANES))

eco2_hold_logs = $(foreach mode,$(ECO2_VIEW_MODES),$(foreach corner,$(ECO2_VIEW_CORNERS),\
	--log $(mode) $(corner) $(ECO2_VIEWS_LOGS)/hold_$(mode)_$(corner).log))

check-eco2-view-hold: eco2-views
	@mkdir -p $(ECO2_VIEWS_LOGS)
	$(foreach mode,$(ECO2_VIEW_MODES),$(foreach corner,$(ECO2_VIEW_CORNERS),\
		$(call eco2_hold_session,$(mode),$(corner),$(ECO2_VIEWS)/mtr_$(mode).sdc,$(ECO2_VIEWS_LOGS)/hold_$(mode)_$(corner).log);))
	python3 scripts/check_views_hold.py $(eco2_hold_logs) | tee $(ECO2_VIEWS_LOGS)/hold.txt
	@cat $(foreach mode,$(ECO2_VIEW_MODES),$(foreach corner,$(ECO2_VIEW_CORNERS),$(ECO2_VIEWS_LOGS)/hold_$(mode)_$(corner).log)) | \
		awk '/^views endpoint .* hold / { rows++; value = $$NF == "ps" ? $$(NF - 1) + 0 : "x"; \
			if (rows == 1 || value < worst) { worst = value; line = $$0 } } \
		END { if (rows != $(L4_LANES) * 2 * 6) { print "FAIL " rows + 0 " hold rows at the edited endpoints, expected $(L4_LANES) * 2 * 6"; exit 1 } \
			print "worst hold at the edited endpoints with the views'"'"' constraints, " rows " rows: " line }' \
		| tee -a $(ECO2_VIEWS_LOGS)/hold.txt

# SPARE LIST AGAINST THE DEF
check-eco2-view-spares: eco2-views
	$(call eco2_spare_check,$(ECO2_SPARE_LIST),$(ECO2_VIEWS)/mtr.def) | tee $(ECO2_VIEWS_LOGS)/spares.txt

# WARNINGS
# Each SPEF read warns once for every output on no net and once for inputs on
# no net. Only the outputs of the spares that the ECO's list leaves open may
# be on no net.
eco2_open_pins = python3 scripts/check_open_pins.py --log $(1) --list $(ECO2_SPARE_LIST) \
	--output-warning '$(pnr_open_output_warning)' --inputs-warning '$(pnr_open_inputs_warning)'

check-eco2-view-warnings: check-eco2-view-release
	@for log in $(ECO2_SPEF_READS); do $(call eco2_open_pins,$$log) || exit 1; done

# AGAINST RELEASE 1.3'S VIEWS
# Each view is compared with release 1.3's file of the same name. The LEF
# must be equal, since the ECO keeps the outline, the pins and the grid.
ECO2_COMPARED_VIEWS := mtr.lef mtr.gds mtr.v mtr_physical.v mtr.def mtr_func.sdc mtr_shift.sdc \
	$(foreach corner,$(ECO2_VIEW_CORNERS),mtr_$(corner).lib mtr_$(corner).spef)

# $(call eco2_against_release,VIEWS FOLDER,REPORT)
eco2_against_release = for view in $(ECO2_COMPARED_VIEWS); do \
		test -s $(L4_VIEWS)/$$view && test -s $(1)/$$view || { echo "FAIL $$view missing"; exit 1; }; \
		if cmp -s $(L4_VIEWS)/$$view $(1)/$$view; then echo "same $$view: equal to release 1.3's"; \
		else lines=$$(diff $(L4_VIEWS)/$$view $(1)/$$view | grep -c '^[<>]' || true); \
			echo "diff $$view: differs from release 1.3's$$( [ $$lines -gt 0 ] && echo " in $$lines lines" || echo ", as binary files")"; fi; \
	done > $(2); cat $(2); grep -q "^same mtr.lef:" $(2) || { echo "FAIL $(1)/mtr.lef differs from release 1.3's"; exit 1; }

check-eco2-view-compare: eco2-views l4-views
	@$(call eco2_against_release,$(ECO2_VIEWS),$(ECO2_VIEWS_LOGS)/against_release_1.3.txt)

# FAULTS
# Release 1.0's five view faults run on the ECO's views, and release 1.3's
# four on the ECO's constraints, list and SPEF read. Beside them: a shift
# model with a setup arc 10 ps late, a netlist with one used spare's input
# left open, a list with a functional hold buffer a site east, and a LEF with
# a pin moved, against release 1.3's.
ECO2_OPEN_INPUT := $(ECO2_VIEWS_FAULTS)/open_input
ECO2_MOVED_LEF := $(ECO2_VIEWS_FAULTS)/moved_lef

check-eco2-views-fault: eco2-views check-eco2-view-release l4-views
	$(call eco2_views_make,check-views-fault)
	@mkdir -p $(ECO2_VIEWS_FAULTS)/shift $(ECO2_OPEN_INPUT) $(ECO2_MOVED_LEF)
	sed 's/^set_clock_uncertainty -hold 8.0000 clk$$/set_clock_uncertainty -hold 38.0000 clk/' $(ECO2_VIEWS)/mtr_func.sdc \
		> $(ECO2_VIEWS_FAULTS)/late_hold.sdc
	! cmp -s $(ECO2_VIEWS)/mtr_func.sdc $(ECO2_VIEWS_FAULTS)/late_hold.sdc
	$(call eco2_hold_session,func,ff,$(ECO2_VIEWS_FAULTS)/late_hold.sdc,$(ECO2_VIEWS_FAULTS)/late_hold_session.log)
	! python3 scripts/check_views_hold.py --log func ff $(ECO2_VIEWS_FAULTS)/late_hold_session.log \
		> $(ECO2_VIEWS_FAULTS)/late_hold.log
	grep "^FAIL func ff: hold WNS -" $(ECO2_VIEWS_FAULTS)/late_hold.log
	awk -F'\t' '!dropped && $$1 ~ /^spare_l2g1_/ { dropped = $$1; next } 1' $(ECO2_SPARE_LIST) \
		> $(ECO2_VIEWS_FAULTS)/spare_dropped.tsv
	! cmp -s $(ECO2_SPARE_LIST) $(ECO2_VIEWS_FAULTS)/spare_dropped.tsv
	! $(call eco2_spare_check,$(ECO2_VIEWS_FAULTS)/spare_dropped.tsv,$(ECO2_VIEWS)/mtr.def) > $(ECO2_VIEWS_FAULTS)/spare_dropped.log
	grep "^FAIL every spare_\* component of the DEF is listed: 1 missing: spare_l2g1_" $(ECO2_VIEWS_FAULTS)/spare_dropped.log
	awk -F'\t' -v OFS='\t' '!moved && $$1 ~ /^spare_s0_/ && $$2 !~ /^TIE/ { $$3 = sprintf("%.3f", $$3 + 0.054); moved = 1 } 1' \
		$(ECO2_SPARE_LIST) > $(ECO2_VIEWS_FAULTS)/spare_moved.tsv
	! cmp -s $(ECO2_SPARE_LIST) $(ECO2_VIEWS_FAULTS)/spare_moved.tsv
	! $(call eco2_spare_check,$(ECO2_VIEWS_FAULTS)/spare_moved.tsv,$(ECO2_VIEWS)/mtr.def) > $(ECO2_VIEWS_FAULTS)/spare_moved.log
	grep "^FAIL cell, place, orientation, status and group .*: 1 differ: spare_s0_.* at " $(ECO2_VIEWS_FAULTS)/spare_moved.log
	awk -F'\t' -v OFS='\t' '!moved && $$7 == "-" { $$3 = sprintf("%.3f", $$3 + 0.054); moved = 1 } 1' \
		$(ECO2_SPARE_LIST) > $(ECO2_VIEWS_FAULTS)/buffer_moved.tsv
	! cmp -s $(ECO2_SPARE_LIST) $(ECO2_VIEWS_FAULTS)/buffer_moved.tsv
	! $(call eco2_spare_check,$(ECO2_VIEWS_FAULTS)/buffer_moved.tsv,$(ECO2_VIEWS)/mtr.def) > $(ECO2_VIEWS_FAULTS)/buffer_moved.log
	grep "^FAIL every functional hold buffer of the list in the DEF as listed: 1 differ: hold" $(ECO2_VIEWS_FAULTS)/buffer_moved.log
	sed '0,/$(pnr_open_output_warning).*/s//&\n&/' $(ECO2_VIEWS_LOGS)/read_spef_mtr_ss_SS.log > $(ECO2_VIEWS_FAULTS)/extra_null.log
	! cmp -s $(ECO2_VIEWS_LOGS)/read_spef_mtr_ss_SS.log $(ECO2_VIEWS_FAULTS)/extra_null.log
	! $(call eco2_open_pins,$(ECO2_VIEWS_FAULTS)/extra_null.log) > $(ECO2_VIEWS_FAULTS)/extra_null.txt
	grep "^FAIL .*extra_null.log: 181 warnings of an output on no net for 180 open spare outputs" \
		$(ECO2_VIEWS_FAULTS)/extra_null.txt
	read -r spare pin net <<< "$$(awk -F'\t' '$$1 ~ /^spare_/ && $$7 != "-" && $$NF != "-" { split($$NF, pair, "[ =]"); \
		print $$1, pair[1], pair[2]; exit }' $(ECO2_SPARE_LIST))"; test -n "$$net"; \
		awk -v spare=" $$spare (" -v pin=".$$pin($$net)" -v open=".$$pin()" 'index($$0, spare) { inside = 1 } \
			inside && index($$0, pin) { sub(/\.[A-Z0-9]+\([^)]*\)/, open); done = 1 } inside && /;/ { inside = 0 } 1; \
			END { exit !done }' $(ECO2_VIEWS)/mtr.v > $(ECO2_OPEN_INPUT)/mtr.v
	! cmp -s $(ECO2_VIEWS)/mtr.v $(ECO2_OPEN_INPUT)/mtr.v
	cd $(L4_ROOT) && VIEW_KIND=spef VIEW_FILE=$(ECO2_VIEWS)/mtr_ss.spef VIEW_LIB_CORNER=SS VIEW_GAPS=$(ECO2_OPEN_INPUT)/read.gaps \
		PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO2_LAYOUT) LAYOUT_FINAL=$(ECO2_FINAL) VIEWS_DIR=$(ECO2_OPEN_INPUT) \
		$(layout_shell) flow/view_read.tcl > $(CURDIR)/$(ECO2_OPEN_INPUT)/read_spef.log 2>&1 || true
	! $(call eco2_open_pins,$(ECO2_OPEN_INPUT)/read_spef.log) > $(ECO2_OPEN_INPUT)/open_pins.txt
	grep "^FAIL .*: 1 instances with an input on no net, first spare_" $(ECO2_OPEN_INPUT)/open_pins.txt
	python3 scripts/views_faults.py shift-setup $(ECO2_VIEWS)/mtr_shift_ss.lib $(ECO2_VIEWS_FAULTS)/shift/late_setup.lib \
		--name 'scan_in[0]' --step 10
	$(call eco2_view_session,flow/view_compare.tcl,$(ECO2_VIEWS_FAULTS)/shift/compare_ss.log,VIEW_CORNER=ss \
		VIEW_MODEL=$(ECO2_VIEWS_FAULTS)/shift/late_setup.lib VIEW_SDC=$(ECO2_VIEWS)/mtr_shift.sdc \
		VIEW_WORK=$(ECO2_VIEWS_FAULTS)/shift VIEW_TABLE=$(ECO2_VIEWS_FAULTS)/shift/compare_ss.tsv)
	! python3 scripts/compare_views_timing.py --corner $(ECO2_VIEWS_FAULTS)/shift/compare_ss.tsv \
		$(ECO2_VIEWS_FAULTS)/shift/compare_ss.log $(ECO2_VIEWS_FAULTS)/shift/late_setup.lib > $(ECO2_VIEWS_FAULTS)/shift/late_setup.log
	grep "^FAIL ss scan_in\[0\] setup rise: .* differs by -" $(ECO2_VIEWS_FAULTS)/shift/late_setup.log
	for view in $(ECO2_COMPARED_VIEWS); do ln -sfn $(CURDIR)/$(ECO2_VIEWS)/$$view $(ECO2_MOVED_LEF)/$$view; done
	rm $(ECO2_MOVED_LEF)/mtr.lef
	python3 scripts/views_faults.py move-pin $(ECO2_VIEWS)/mtr.lef $(ECO2_MOVED_LEF)/mtr.lef --name 'req_valid[0]' --step 0.24
	! ( $(call eco2_against_release,$(ECO2_MOVED_LEF),$(ECO2_MOVED_LEF)/against.txt) ) > $(ECO2_MOVED_LEF)/against.log
	grep "^FAIL $(ECO2_MOVED_LEF)/mtr.lef differs from release 1.3's" $(ECO2_MOVED_LEF)/against.log
	@echo "the ECO's view checks failed on release 1.0's five faulty views and on eight more"

endif
