# RELEASE 1.5 HAND-OFF VIEWS
# Every view follows LP_FINAL, so that a new pass of the layout rebuilds them.
LP_VIEWS_LOGS := $(LP_VIEWS)/logs
LP_VIEWS_WORK := $(LP_VIEWS)/work
LP_VIEWS_FAULTS := $(LP_VIEWS)/faults
LP_VIEW_CORNERS := ss tt ff
LP_VIEW_MODES := func shift
LP_VIEW_SPARE_LIST := $(LP_VIEWS)/mtr_spares.tsv
LP_VIEW_FUNC_LIBS := $(foreach corner,$(LP_VIEW_CORNERS),$(LP_VIEWS)/mtr_$(corner).lib)
LP_VIEW_SHIFT_LIBS := $(foreach corner,$(LP_VIEW_CORNERS),$(LP_VIEWS)/mtr_shift_$(corner).lib)

# $(call lp_view_session,SCRIPT,LOG,SETTINGS): one session of the router's shell in the release's shadow root
lp_view_session = cd $(LP_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(LP_LAYOUT) LAYOUT_FINAL=$(LP_FINAL) \
	VIEWS_DIR=$(LP_VIEWS) $(3) $(layout_shell) $(1) > $(CURDIR)/$(2) 2>&1 || { tail -20 $(CURDIR)/$(2); exit 1; }

# $(call lp_views_make,TARGETS,SETTINGS): release 1.0's view targets on the release's layout
lp_views_make = $(call lp_make,$(1),$(LP_LAYOUT),-o $(LP_LAYOUT)/5_scan_stitch.odb $(2))

.PHONY: lp-views check-lp-views check-lp-view-release check-lp-view-timing check-lp-view-hold check-lp-view-spares \
	check-lp-view-warnings check-lp-view-lef check-lp-view-sdc check-lp-views-fault lp-arcs check-lp-arcs-fault

# VIEWS
lp-views: lp-layout
	$(call lp_views_make,views)
	$(MAKE) --no-print-directory $(LP_VIEWS)/mtr.def $(LP_VIEW_SPARE_LIST) $(LP_VIEW_SHIFT_LIBS)
	@ls -l $(LP_VIEWS)/mtr*

$(LP_VIEWS)/mtr.def: $(LP_FINAL).def
	@mkdir -p $(@D)
	cp $< $@

$(LP_VIEW_SPARE_LIST): $(LP_FINAL).odb $(L4)/spare_list.tcl
	@mkdir -p $(LP_VIEWS_LOGS)
	$(call lp_view_session,$(L4)/spare_list.tcl,$(LP_VIEWS_LOGS)/spare_list.log,SPARE_LIST=$@)
	@grep "^spare list:" $(LP_VIEWS_LOGS)/spare_list.log

# The shift mode's models are written as the functional ones are, one corner
# a session from constraints without driving cells, into a folder of their
# own, and renamed so that their library names differ.
$(LP_VIEWS_WORK)/mtr_shift_model.sdc: $(LP_VIEWS)/mtr_shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@echo "$$(grep -c '^set_driving_cell' $<) driving cells left out of the shift model's constraints"

$(LP_VIEWS)/mtr_shift_%.lib: $(LP_VIEWS_WORK)/mtr_shift_model.sdc $(LP_FINAL).odb flow/views_corner.tcl flow/corners.tcl \
		$(LP_ROOT)/flow/settings.tcl
	@mkdir -p $(LP_VIEWS_LOGS) $(LP_VIEWS_WORK)/shift
	$(call lp_view_session,flow/views_corner.tcl,$(LP_VIEWS_LOGS)/corner_shift_$*.log,\
		VIEW_CORNER=$* SDC=$(CURDIR)/$< VIEWS_DIR=$(LP_VIEWS_WORK)/shift)
	@grep "^views $*:" $(LP_VIEWS_LOGS)/corner_shift_$*.log
	sed 's/^library (mtr_$*)/library (mtr_shift_$*)/' $(LP_VIEWS_WORK)/shift/mtr_$*.lib > $@.partial
	grep -q '^library (mtr_shift_$*)' $@.partial
	mv $@.partial $@

# CHECKS
check-lp-views: check-lp-view-release check-lp-view-timing check-lp-view-hold check-lp-view-spares \
	check-lp-view-warnings check-lp-view-lef check-lp-view-sdc check-lp-views-fault

# RELEASE 1.0'S CHECKS
# The SPEF reads keep the derivative's allowance for the open spare outputs.
LP_VIEWS_READS := $(L4_VIEWS_READS) $(foreach corner,$(LP_VIEW_CORNERS),lib:mtr_shift_$(corner).lib:SS)
LP_VIEW_SPEF_READS := $(foreach corner,$(LP_VIEW_CORNERS),$(LP_VIEWS_LOGS)/read_spef_mtr_$(corner)_SS.log)

check-lp-view-release: lp-views
	$(call lp_views_make,check-view-pins check-view-read,VIEWS_READS='$(LP_VIEWS_READS)')
	python3 scripts/check_views_ports.py --verilog $(LP_VIEWS)/mtr.v --physical $(LP_VIEWS)/mtr_physical.v \
		--lef $(LP_VIEWS)/mtr.lef --lib $(LP_VIEW_FUNC_LIBS) $(LP_VIEW_SHIFT_LIBS)

# MODELS AGAINST FLAT TIMING
# $(call lp_view_compare,MODE,CORNER)
lp_view_model = $(LP_VIEWS)/mtr_$(if $(filter shift,$(1)),shift_)$(2).lib
lp_view_compare = $(call lp_view_session,flow/view_compare.tcl,$(LP_VIEWS_WORK)/compare_$(1)_$(2).log,\
	VIEW_CORNER=$(2) VIEW_WORK=$(LP_VIEWS_WORK)/$(1) VIEW_TABLE=$(LP_VIEWS_WORK)/compare_$(1)_$(2).tsv \
	VIEW_SDC=$(LP_VIEWS)/mtr_$(1).sdc VIEW_MODEL=$(call lp_view_model,$(1),$(2)))

lp_view_compare_arguments = $(foreach corner,$(LP_VIEW_CORNERS),--corner $(LP_VIEWS_WORK)/compare_$(1)_$(corner).tsv \
	$(LP_VIEWS_WORK)/compare_$(1)_$(corner).log $(call lp_view_model,$(1),$(corner)))

# Largest difference of each corner and mode
lp_view_largest_difference = awk -v mode=$(1) '/^[a-z]+: worst .* difference / { corner = substr($$1, 1, length($$1) - 1); \
	value = $$5 + 0; size = value < 0 ? -value : value; \
	if (!(corner in best) || size > best[corner]) { best[corner] = size; line[corner] = $$0 } } \
	END { for (corner in line) print "largest model-to-flat difference " mode " " line[corner] }' $(2)

check-lp-view-timing: lp-views
	@mkdir -p $(LP_VIEWS_WORK)/func $(LP_VIEWS_WORK)/shift
	$(foreach mode,$(LP_VIEW_MODES),$(foreach corner,$(LP_VIEW_CORNERS),$(call lp_view_compare,$(mode),$(corner));))
	$(foreach mode,$(LP_VIEW_MODES),python3 scripts/compare_views_timing.py $(call lp_view_compare_arguments,$(mode)) \
		| tee $(LP_VIEWS_LOGS)/compare_$(mode).txt;)
	@{ $(foreach mode,$(LP_VIEW_MODES),$(call lp_view_largest_difference,$(mode),$(LP_VIEWS_LOGS)/compare_$(mode).txt);) } \
		| sort -k4,5 > $(LP_VIEWS_LOGS)/compare.txt
	@cat $(LP_VIEWS_LOGS)/compare.txt
	@test $$(wc -l < $(LP_VIEWS_LOGS)/compare.txt) -eq 6 || { echo "FAIL $(LP_VIEWS_LOGS)/compare.txt: \
		$$(wc -l < $(LP_VIEWS_LOGS)/compare.txt) of 6 corners and modes with a largest difference"; exit 1; }

# HOLD FROM THE VIEWS ALONE
# The release's locked limits leave the top at least 11 ps of hold.
LP_VIEW_HOLD_MIN_PS := 11

# $(call lp_view_hold_session,MODE,CORNER,SDC,LOG)
lp_view_hold_session = $(call lp_view_session,$(L4)/views_hold.tcl,$(4),VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3))

lp_view_hold_logs = $(foreach mode,$(LP_VIEW_MODES),$(foreach corner,$(LP_VIEW_CORNERS),\
	--log $(mode) $(corner) $(LP_VIEWS_LOGS)/hold_$(mode)_$(corner).log))

check-lp-view-hold: lp-views
	@mkdir -p $(LP_VIEWS_LOGS)
	$(foreach mode,$(LP_VIEW_MODES),$(foreach corner,$(LP_VIEW_CORNERS),\
		$(call lp_view_hold_session,$(mode),$(corner),$(LP_VIEWS)/mtr_$(mode).sdc,$(LP_VIEWS_LOGS)/hold_$(mode)_$(corner).log);))
	python3 scripts/check_views_hold.py --min-ps $(LP_VIEW_HOLD_MIN_PS) $(lp_view_hold_logs) | tee $(LP_VIEWS_LOGS)/hold.txt

# SPARE LIST AGAINST THE DEF
check-lp-view-spares: lp-views
	python3 scripts/check_spare_list.py --list $(LP_VIEW_SPARE_LIST) --def $(LP_VIEWS)/mtr.def | tee $(LP_VIEWS_LOGS)/spares.txt

# WARNINGS
# Every spare is open in this release, so the warning check reads the list
# with an empty connection for each cell.
LP_VIEW_OPEN_LIST := $(LP_VIEWS_WORK)/open_spares.tsv

$(LP_VIEW_OPEN_LIST): $(LP_VIEW_SPARE_LIST)
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' '/^#/ { print; next } !header { header = 1; print $$0, "connections"; next } { print $$0, "-" }' \
		$< > $@

# $(call lp_view_open_pins,LOG,LIST)
lp_view_open_pins = python3 scripts/check_open_pins.py --log $(1) --list $(2) \
	--output-warning '$(pnr_open_output_warning)' --inputs-warning '$(pnr_open_inputs_warning)'

check-lp-view-warnings: check-lp-view-release $(LP_VIEW_OPEN_LIST)
	@for log in $(LP_VIEW_SPEF_READS); do $(call lp_view_open_pins,$$log,$(LP_VIEW_OPEN_LIST)) || exit 1; done

# AGAINST RELEASE 1.3'S VIEWS
check-lp-view-lef: lp-views l4-views
	python3 scripts/lp_compare_lef.py --release $(L4_VIEWS)/mtr.lef --lef $(LP_VIEWS)/mtr.lef | tee $(LP_VIEWS_LOGS)/lef.txt

# The view stage takes each budget's reference register from the layout at
# hand, so that register may differ if the stage's log puts it within 1 ps of
# the mean clock arrival at every corner.
check-lp-view-sdc: lp-views l4-views
	$(foreach mode,$(LP_VIEW_MODES),python3 scripts/lp_compare_sdc.py --release $(L4_VIEWS)/mtr_$(mode).sdc \
		--sdc $(LP_VIEWS)/mtr_$(mode).sdc --reference-log $(LP_VIEWS_LOGS)/sdc_$(mode).log | tee $(LP_VIEWS_LOGS)/sdc_$(mode).txt;)

# FAULTS
# The hold fault adds 5 ps of hold uncertainty on clk, which keeps hold above
# zero, so that it fails on the release's 11 ps alone.
LP_VIEW_OPEN_INPUT := $(LP_VIEWS_FAULTS)/open_input

check-lp-views-fault: lp-views check-lp-view-release $(LP_VIEW_OPEN_LIST) l4-views check-lp-arcs-fault
	$(call lp_views_make,check-views-fault)
	@mkdir -p $(LP_VIEWS_FAULTS)/shift $(LP_VIEW_OPEN_INPUT)
	sed 's/^set_clock_uncertainty -hold 8.0000 clk$$/set_clock_uncertainty -hold 13.0000 clk/' $(LP_VIEWS)/mtr_func.sdc \
		> $(LP_VIEWS_FAULTS)/short_hold.sdc
	! cmp -s $(LP_VIEWS)/mtr_func.sdc $(LP_VIEWS_FAULTS)/short_hold.sdc
	$(call lp_view_hold_session,func,ff,$(LP_VIEWS_FAULTS)/short_hold.sdc,$(LP_VIEWS_FAULTS)/short_hold_session.log)
	! python3 scripts/check_views_hold.py --min-ps $(LP_VIEW_HOLD_MIN_PS) --log func ff $(LP_VIEWS_FAULTS)/short_hold_session.log \
		> $(LP_VIEWS_FAULTS)/short_hold.log
	grep "^FAIL func ff: hold WNS [0-9]" $(LP_VIEWS_FAULTS)/short_hold.log
	awk -F'\t' '!dropped && $$1 ~ /^spare_l2g1_/ { dropped = $$1; next } 1' $(LP_VIEW_SPARE_LIST) > $(LP_VIEWS_FAULTS)/spare_dropped.tsv
	! cmp -s $(LP_VIEW_SPARE_LIST) $(LP_VIEWS_FAULTS)/spare_dropped.tsv
	! python3 scripts/check_spare_list.py --list $(LP_VIEWS_FAULTS)/spare_dropped.tsv --def $(LP_VIEWS)/mtr.def \
		> $(LP_VIEWS_FAULTS)/spare_dropped.log
	grep "^FAIL every spare_\* component of the DEF is listed: 1 missing: spare_l2g1_" $(LP_VIEWS_FAULTS)/spare_dropped.log
	awk -F'\t' -v OFS='\t' '!moved && $$1 ~ /^spare_s0_/ && $$2 !~ /^TIE/ { $$3 = sprintf("%.3f", $$3 + 0.054); moved = 1 } 1' \
		$(LP_VIEW_SPARE_LIST) > $(LP_VIEWS_FAULTS)/spare_moved.tsv
	! cmp -s $(LP_VIEW_SPARE_LIST) $(LP_VIEWS_FAULTS)/spare_moved.tsv
	! python3 scripts/check_spare_list.py --list $(LP_VIEWS_FAULTS)/spare_moved.tsv --def $(LP_VIEWS)/mtr.def \
		> $(LP_VIEWS_FAULTS)/spare_moved.log
	grep "^FAIL cell, place, orientation, status and group .*: 1 differ: spare_s0_.* at " $(LP_VIEWS_FAULTS)/spare_moved.log
	sed '0,/$(pnr_open_output_warning).*/s//&\n&/' $(LP_VIEWS_LOGS)/read_spef_mtr_ss_SS.log > $(LP_VIEWS_FAULTS)/extra_null.log
	! cmp -s $(LP_VIEWS_LOGS)/read_spef_mtr_ss_SS.log $(LP_VIEWS_FAULTS)/extra_null.log
	! $(call lp_view_open_pins,$(LP_VIEWS_FAULTS)/extra_null.log,$(LP_VIEW_OPEN_LIST)) > $(LP_VIEWS_FAULTS)/extra_null.txt
	grep "^FAIL .*extra_null.log: 201 warnings of an output on no net for 200 open spare outputs" $(LP_VIEWS_FAULTS)/extra_null.txt
	spare=$$(awk -F'\t' '$$1 ~ /^spare_/ && $$2 !~ /^TIE/ { print $$1; exit }' $(LP_VIEW_SPARE_LIST)); test -n "$$spare"; \
		sed "0,/ $$spare (\.\([A-Z0-9]*\)([^)]*)/s// $$spare (.\1()/" $(LP_VIEWS)/mtr.v > $(LP_VIEW_OPEN_INPUT)/mtr.v
	! cmp -s $(LP_VIEWS)/mtr.v $(LP_VIEW_OPEN_INPUT)/mtr.v
	cd $(LP_ROOT) && VIEW_KIND=spef VIEW_FILE=$(LP_VIEWS)/mtr_ss.spef VIEW_LIB_CORNER=SS VIEW_GAPS=$(LP_VIEW_OPEN_INPUT)/read.gaps \
		PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(LP_LAYOUT) LAYOUT_FINAL=$(LP_FINAL) VIEWS_DIR=$(LP_VIEW_OPEN_INPUT) \
		$(layout_shell) flow/view_read.tcl > $(CURDIR)/$(LP_VIEW_OPEN_INPUT)/read_spef.log 2>&1 || true
	! $(call lp_view_open_pins,$(LP_VIEW_OPEN_INPUT)/read_spef.log,$(LP_VIEW_OPEN_LIST)) > $(LP_VIEW_OPEN_INPUT)/open_pins.txt
	grep "^FAIL .*: 1 instances with an input on no net, first spare_" $(LP_VIEW_OPEN_INPUT)/open_pins.txt
	python3 scripts/views_faults.py shift-setup $(LP_VIEWS)/mtr_shift_ss.lib $(LP_VIEWS_FAULTS)/shift/late_setup.lib \
		--name 'scan_in[0]' --step 10
	$(call lp_view_session,flow/view_compare.tcl,$(LP_VIEWS_FAULTS)/shift/compare_ss.log,VIEW_CORNER=ss \
		VIEW_MODEL=$(LP_VIEWS_FAULTS)/shift/late_setup.lib VIEW_SDC=$(LP_VIEWS)/mtr_shift.sdc \
		VIEW_WORK=$(LP_VIEWS_FAULTS)/shift VIEW_TABLE=$(LP_VIEWS_FAULTS)/shift/compare_ss.tsv)
	! python3 scripts/compare_views_timing.py --corner $(LP_VIEWS_FAULTS)/shift/compare_ss.tsv \
		$(LP_VIEWS_FAULTS)/shift/compare_ss.log $(LP_VIEWS_FAULTS)/shift/late_setup.lib > $(LP_VIEWS_FAULTS)/shift/late_setup.log
	grep "^FAIL ss scan_in\[0\] setup rise: .* differs by -" $(LP_VIEWS_FAULTS)/shift/late_setup.log
	python3 scripts/views_faults.py move-pin $(LP_VIEWS)/mtr.lef $(LP_VIEWS_FAULTS)/moved_pin.lef --name 'req_valid[0]' --step 0.24
	! python3 scripts/lp_compare_lef.py --release $(L4_VIEWS)/mtr.lef --lef $(LP_VIEWS_FAULTS)/moved_pin.lef \
		> $(LP_VIEWS_FAULTS)/moved_pin_against.log
	grep "^FAIL pin shapes: 1 pins differ: req_valid\[0\]" $(LP_VIEWS_FAULTS)/moved_pin_against.log
	sed 's/^set_clock_uncertainty -setup 38.0000 clk$$/set_clock_uncertainty -setup 39.0000 clk/' $(LP_VIEWS)/mtr_func.sdc \
		> $(LP_VIEWS_FAULTS)/changed_line.sdc
	! cmp -s $(LP_VIEWS)/mtr_func.sdc $(LP_VIEWS_FAULTS)/changed_line.sdc
	! python3 scripts/lp_compare_sdc.py --release $(L4_VIEWS)/mtr_func.sdc --sdc $(LP_VIEWS_FAULTS)/changed_line.sdc \
		--reference-log $(LP_VIEWS_LOGS)/sdc_func.log > $(LP_VIEWS_FAULTS)/changed_line.log
	grep "^FAIL .*changed_line.sdc: 1 lines of .* and 1 here differ beyond the reference register" \
		$(LP_VIEWS_FAULTS)/changed_line.log
	awk '/^reference func clk / { sub(/ss mean [-0-9.]+ pin [-0-9.]+/, sprintf("ss mean %s pin %.1f", $$7, $$7 + 5.0)) } 1' \
		$(LP_VIEWS_LOGS)/sdc_func.log > $(LP_VIEWS_FAULTS)/far_reference.log
	! cmp -s $(LP_VIEWS_LOGS)/sdc_func.log $(LP_VIEWS_FAULTS)/far_reference.log
	! python3 scripts/lp_compare_sdc.py --release $(L4_VIEWS)/mtr_func.sdc --sdc $(LP_VIEWS)/mtr_func.sdc \
		--reference-log $(LP_VIEWS_FAULTS)/far_reference.log > $(LP_VIEWS_FAULTS)/far_reference.txt
	grep "^FAIL clk reference .* lies +5.0 ps from the mean arrival at ss" $(LP_VIEWS_FAULTS)/far_reference.txt
	@echo "the release's view checks failed on release 1.0's five faulty views and on nine more, the arc comparison on two"

# PORT ARCS AGAINST RELEASE 1.4
# Compared at 20 ps of clock and data slew and the constraints' 5 fF of load.
LP_VIEW_ARCS := $(LP_LAYOUT_DIR)/arcs

lp_view_arc_pairs = $(foreach mode,$(LP_VIEW_MODES),$(foreach corner,$(LP_VIEW_CORNERS),\
	--pair $(mode) $(corner) $(ECO2_VIEWS)/$(notdir $(call lp_view_model,$(mode),$(corner))) $(call lp_view_model,$(mode),$(corner))))

lp-arcs: lp-views eco2-views
	@mkdir -p $(LP_VIEW_ARCS)
	python3 scripts/lp_compare_arcs.py $(lp_view_arc_pairs) --limit 1 --table $(LP_VIEW_ARCS)/arcs.tsv > $(LP_VIEW_ARCS)/arcs.txt || \
		{ grep -v "^moved" $(LP_VIEW_ARCS)/arcs.txt; exit 1; }
	grep "^moved" $(LP_VIEW_ARCS)/arcs.txt > $(LP_VIEW_ARCS)/moved.txt || true
	@grep -v "^moved" $(LP_VIEW_ARCS)/arcs.txt
	@echo "$$(wc -l < $(LP_VIEW_ARCS)/moved.txt) arcs moved by more than 1 ps, listed in $(LP_VIEW_ARCS)/moved.txt"
	python3 scripts/lp_arcs_summary.py $(LP_VIEW_ARCS)/arcs.tsv --out $(LP_VIEW_ARCS)/summary.tsv

# Unread arc type and renamed pin
check-lp-arcs-fault: lp-arcs
	@mkdir -p $(LP_VIEW_ARCS)/faults
	sed '0,/timing_type : setup_rising;/s//timing_type : recovery_rising;/' $(LP_VIEWS)/mtr_ss.lib > $(LP_VIEW_ARCS)/faults/unread_arc.lib
	! cmp -s $(LP_VIEWS)/mtr_ss.lib $(LP_VIEW_ARCS)/faults/unread_arc.lib
	! python3 scripts/lp_compare_arcs.py --pair func ss $(ECO2_VIEWS)/mtr_ss.lib $(LP_VIEW_ARCS)/faults/unread_arc.lib \
		--table $(LP_VIEW_ARCS)/faults/unread_arc.tsv > $(LP_VIEW_ARCS)/faults/unread_arc.log
	grep "^FAIL .*unread_arc.lib pin .*: unread arc of type recovery_rising from " $(LP_VIEW_ARCS)/faults/unread_arc.log
	sed 's/pin("req_valid\[0\]")/pin("req_valid[9]")/' $(LP_VIEWS)/mtr_ss.lib > $(LP_VIEW_ARCS)/faults/renamed_pin.lib
	! cmp -s $(LP_VIEWS)/mtr_ss.lib $(LP_VIEW_ARCS)/faults/renamed_pin.lib
	! python3 scripts/lp_compare_arcs.py --pair func ss $(ECO2_VIEWS)/mtr_ss.lib $(LP_VIEW_ARCS)/faults/renamed_pin.lib \
		--table $(LP_VIEW_ARCS)/faults/renamed_pin.tsv > $(LP_VIEW_ARCS)/faults/renamed_pin.log
	grep "^FAIL func ss: pin req_valid\[0\] only in $(ECO2_VIEWS)/mtr_ss.lib" $(LP_VIEW_ARCS)/faults/renamed_pin.log
	grep "^FAIL func ss: pin req_valid\[9\] only in .*renamed_pin.lib" $(LP_VIEW_ARCS)/faults/renamed_pin.log
	awk -F'\t' -v OFS='\t' '!done && $$1 == "func" && $$10 ~ /^[-+]?[0-9]/ { $$10 = "x"; done = 1 } 1' $(LP_VIEW_ARCS)/arcs.tsv \
		> $(LP_VIEW_ARCS)/faults/unread_delta.tsv
	! cmp -s $(LP_VIEW_ARCS)/arcs.tsv $(LP_VIEW_ARCS)/faults/unread_delta.tsv
	! python3 scripts/lp_arcs_summary.py $(LP_VIEW_ARCS)/faults/unread_delta.tsv --out $(LP_VIEW_ARCS)/faults/summary.tsv \
		> $(LP_VIEW_ARCS)/faults/unread_delta.log
	grep "^FAIL .*unread_delta.tsv: unreadable row" $(LP_VIEW_ARCS)/faults/unread_delta.log
	@echo "the arc comparison failed on the unread arc and on the renamed pin, and its summary on an unread delta"
