# RELEASE 1.4: METAL-ONLY ECO 2 ON THE DERIVATIVE (mtr_l4_eco2)
# A request with input color 3 is exempt: green, and it takes no tokens. The
# change is a patch after ECO 1's and the derivative's, applied to a copy in
# build/l4_eco2, and an edit of release 1.3's routed database that uses its
# spare cells alone.
ifdef L4

ECO2 := eco/eco2
ECO2_DIR := $(BUILD)/l4_eco2
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(L4_PATCHES) $(ECO2)/rtl.patch $(ECO2)/bench.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_CONFIG := signoff/mtr_l4_eco2.toml
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/mtr.v

.PHONY: eco2-src eco2-bench eco2-synth

# PATCHED COPY
$(ECO2_STAMPS)/src.sha: FORCE
	$(call stamp,sha256sum $(ECO2_PATCHES) $(ECO2)/design.json scripts/relocate_design.py; \
		find $(L4_COPIED) -type f -print0 | sort -z | xargs -0 sha256sum)

$(ECO2_DESIGN): $(ECO2_STAMPS)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(L4_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	! find $(ECO2_SRC) -name '*.rej' | grep .
	python3 scripts/relocate_design.py $(ECO2)/design.json --root $(ECO2_SRC) --out $@

eco2-src: $(ECO2_DESIGN)

# BENCH
# Lock, description, bench, coverage and mutants on the patched RTL.
eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco2-bench -j $(THREADS)

include $(ECO2)/bench.mk

# SYNTHESIS
# The patched RTL through the frozen script, as the reference of the
# equivalence checks. It follows the RTL alone, not the bench.
$(ECO2_STAMPS)/synth.sha: $(ECO2_DESIGN) $(STACK_TECH_LEF) FORCE
	$(call stamp,sha256sum $(ECO2_RTL) $(FUNC_SDC) tools/synth.tcl $(STAMP_DIR)/stack.sha; \
		echo lanes $(L4_LANES) vt $(SYNTH_VT) effort $(SYNTH_EFFORT); $(synth_version))

$(ECO2_SYNTH): NUM_LANES := $(L4_LANES)
$(ECO2_SYNTH): $(ECO2_STAMPS)/synth.sha
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(call synth_run_in,$(ECO2_SYNTH_DIR),$(ECO2_RTL)) 2>&1 | tee $(ECO2_SYNTH_DIR)/synth.log
	test -s $@
	cat $(ECO2_SYNTH_DIR)/counts.txt

eco2-synth: $(ECO2_SYNTH)

# LAYOUT
# Release 1.3's routed layout is the start, and its spare list names the
# cells that the edit may take.
ECO2_START := $(L4_FINAL)
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_FINAL := $(ECO2_LAYOUT)/10_eco
ECO2_SPARE_START := $(L4_SPARE_LIST)

# $(call eco2_stage,SCRIPT,LOG,SETTINGS): one of the ECO's scripts in the derivative's shadow root
eco2_stage = cd $(L4_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(ECO2_LAYOUT) \
	ECO_START=$(ECO2_START) SPARE_LIST=$(ECO2_SPARE_START) NUM_LANES=$(L4_LANES) $(3) $(layout_shell) $(1) > $(2) 2>&1

.PHONY: eco2-edit eco2-equiv eco2-route eco2-layout

# EDIT
# The registers' input slacks on release 1.3's layout are read first (see
# EDITED ENDPOINTS).
$(ECO2_STAMPS)/edit.sha: l4-views $(ECO2_DIR)/endpoints/release_1.3.done FORCE
	$(call stamp,sha256sum $(ECO2)/edit.tcl flow/corners.tcl $(L4_ROOT)/flow/settings.tcl flow/common.tcl \
		$(ECO2_START).odb $(ECO2_SPARE_START))

$(ECO2_LAYOUT)/eco2_edit.odb $(ECO2_LAYOUT)/eco2_edit.v &: $(ECO2_STAMPS)/edit.sha
	@mkdir -p $(ECO2_LAYOUT)/logs
	$(call eco2_stage,$(ECO2)/edit.tcl,$(CURDIR)/$(ECO2_LAYOUT)/logs/eco2_edit.log) || \
		{ tail -20 $(ECO2_LAYOUT)/logs/eco2_edit.log; rm -f $(ECO2_LAYOUT)/eco2_edit.odb; exit 1; }
	@grep "^ECO" $(ECO2_LAYOUT)/logs/eco2_edit.log

eco2-edit: $(ECO2_LAYOUT)/eco2_edit.odb

# PROOF
# The edited netlist must equal the patched RTL before anything is routed.
$(ECO2_DIR)/equiv/edit.pass: NUM_LANES := $(L4_LANES)
$(ECO2_DIR)/equiv/edit.pass: $(ECO2_LAYOUT)/eco2_edit.v $(ECO2_SYNTH)
	@rm -f $@
	$(call equiv_run_on,$<,$(ECO2_SYNTH_DIR)/stages,$(ECO2_DIR)/equiv/edit,$(ECO2_RTL),$(ECO2_SYNTH))
	touch $@

eco2-equiv: $(ECO2_DIR)/equiv/edit.pass

# ROUTE
$(ECO2_STAMPS)/route.sha: $(ECO2_LAYOUT)/eco2_edit.odb $(ECO2_DIR)/equiv/edit.pass FORCE
	$(call stamp,sha256sum $(ECO2)/route.tcl flow/corners.tcl $(L4_ROOT)/flow/settings.tcl flow/common.tcl \
		$(LAYOUT_PLATFORM)/rcx_patterns.rules $(ECO2_LAYOUT)/eco2_edit.odb $(ECO2_LAYOUT)/eco2_touched.txt)

# The route writes the final layout, 10_eco, for which the frozen flow has a
# rule of its own, so make follows the stage by a file of the ECO's.
ECO2_ROUTED := $(ECO2_STAMPS)/routed

$(ECO2_ROUTED): $(ECO2_STAMPS)/route.sha
	@rm -f $@
	$(call eco2_stage,$(ECO2)/route.tcl,$(CURDIR)/$(ECO2_LAYOUT)/logs/eco2_route.log) || \
		{ tail -20 $(ECO2_LAYOUT)/logs/eco2_route.log; exit 1; }
	@grep "^ECO\|^worst\|^router\|^antenna\|^wiring" $(ECO2_LAYOUT)/logs/eco2_route.log
	sha256sum $(ECO2_FINAL).odb > $@

eco2-route: $(ECO2_ROUTED)

# The frozen GDS stage streams the routed ECO.
eco2-layout: $(ECO2_ROUTED)
	$(MAKE) --no-print-directory -o $(ECO2_FINAL).odb gds LAYOUT_DIR=$(ECO2_LAYOUT)


# EDITED ENDPOINTS
# Setup and hold at ac_aware and up_color[1] of every lane, on release 1.3's
# layout and on the ECO's, in both modes at every corner, each in a session
# of its own. Hold must keep 10 ps after the edit.
ECO2_ENDPOINTS := $(ECO2_DIR)/endpoints
ECO2_ENDPOINT_MODES := func shift
ECO2_ENDPOINT_CORNERS := slow typical fast
ECO2_HOLD_MARGIN := 10

# $(call eco2_endpoint_tables,LAYOUT NAME,LAYOUT FOLDER)
define eco2_endpoint_tables
	@mkdir -p $(ECO2_ENDPOINTS)/logs
	@for mode in $(ECO2_ENDPOINT_MODES); do for corner in $(ECO2_ENDPOINT_CORNERS); do \
		log=$(CURDIR)/$(ECO2_ENDPOINTS)/logs/$(1)_$${mode}_$$corner.log; \
		cd $(L4_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(2) NUM_LANES=$(L4_LANES) \
			ENDPOINT_MODE=$$mode ENDPOINT_CORNER=$$corner ENDPOINT_TABLE=$(ECO2_ENDPOINTS)/$(1)_$${mode}_$$corner.tsv \
			$(layout_shell) $(ECO2)/endpoints.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; cd $(CURDIR); \
	done; done
endef

eco2_endpoint_files = $(foreach mode,$(ECO2_ENDPOINT_MODES),$(foreach corner,$(ECO2_ENDPOINT_CORNERS),\
	$(ECO2_ENDPOINTS)/$(1)_$(mode)_$(corner).tsv))

.PHONY: eco2-endpoints-start eco2-endpoints check-eco2-endpoints-fault

$(ECO2_STAMPS)/endpoints_start.sha: l4-layout FORCE
	$(call stamp,sha256sum $(ECO2)/endpoints.tcl flow/corners.tcl $(L4_ROOT)/flow/settings.tcl flow/common.tcl \
		$(L4_FINAL).odb $(L4_FINAL).spef)

$(ECO2_ENDPOINTS)/release_1.3.done: $(ECO2_STAMPS)/endpoints_start.sha
	@rm -f $@
	$(call eco2_endpoint_tables,release_1.3,$(L4_LAYOUT))
	touch $@

eco2-endpoints-start: $(ECO2_ENDPOINTS)/release_1.3.done

eco2-endpoints: $(ECO2_ENDPOINTS)/release_1.3.done $(ECO2_ROUTED)
	$(call eco2_endpoint_tables,eco2,$(ECO2_LAYOUT))
	python3 scripts/eco_endpoints.py --before $(call eco2_endpoint_files,release_1.3) \
		--after $(call eco2_endpoint_files,eco2) --hold-margin $(ECO2_HOLD_MARGIN) --table $(ECO2_ENDPOINTS)/endpoints.tsv \
		| tee $(ECO2_ENDPOINTS)/check.txt

# The check must fail on a copy of the fast functional table with one hold
# slack 0.1 ps under the margin, and on a table that lacks a lane's rows.
check-eco2-endpoints-fault: eco2-endpoints
	@mkdir -p $(ECO2_ENDPOINTS)/faults
	awk -F'\t' -v OFS='\t' '!done && $$3 == "hold" { $$5 = "9.9"; done = 1 } 1' $(ECO2_ENDPOINTS)/eco2_func_fast.tsv \
		> $(ECO2_ENDPOINTS)/faults/eco2_func_fast.tsv
	! python3 scripts/eco_endpoints.py --before $(call eco2_endpoint_files,release_1.3) \
		--after $(filter-out %/eco2_func_fast.tsv,$(call eco2_endpoint_files,eco2)) $(ECO2_ENDPOINTS)/faults/eco2_func_fast.tsv \
		--hold-margin $(ECO2_HOLD_MARGIN) --table $(ECO2_ENDPOINTS)/faults/low_hold.tsv > $(ECO2_ENDPOINTS)/faults/low_hold.log
	grep "^FAIL hold func fast at .*: 9.9 ps, under 10" $(ECO2_ENDPOINTS)/faults/low_hold.log
	grep -v 'g_lane\[3\]' $(ECO2_ENDPOINTS)/eco2_shift_slow.tsv > $(ECO2_ENDPOINTS)/faults/eco2_shift_slow.tsv
	! python3 scripts/eco_endpoints.py --before $(call eco2_endpoint_files,release_1.3) \
		--after $(filter-out %/eco2_shift_slow.tsv,$(call eco2_endpoint_files,eco2)) $(ECO2_ENDPOINTS)/faults/eco2_shift_slow.tsv \
		--hold-margin $(ECO2_HOLD_MARGIN) --table $(ECO2_ENDPOINTS)/faults/lane_missing.tsv > $(ECO2_ENDPOINTS)/faults/lane_missing.log
	grep "^FAIL .*g_lane\[3\].* is timed in the start only" $(ECO2_ENDPOINTS)/faults/lane_missing.log
	@echo "the endpoint check failed on the low hold slack and on the missing lane"

# FAULTS OF THE EDIT AND ITS PROOF
# They run the edit on release 1.3's placed layout, whose spares stand where
# the routed layout has them, so that CI needs no routed layout. There the
# edit must pass the proof, and fail it when up_color[1] is cleared from
# m2_color in place of ac_color, the color of the operation a stage earlier.
# The edit must stop where a register that it needs is missing, and where the
# spare list names a spare that the layout lacks, and save nothing.
ECO2_FAULTS := $(ECO2_DIR)/faults
ECO2_PLACED := $(L4_LAYOUT)/6_place_repair
ECO2_PLACED_SPARES := $(ECO2_FAULTS)/placed_spares.tsv

# $(call eco2_fault_edit,FOLDER,SETTINGS): the edit on the placed layout, into a fault folder
eco2_fault_edit = $(call eco2_stage,$(ECO2)/edit.tcl,$(CURDIR)/$(ECO2_FAULTS)/$(1)/logs/eco2_edit.log,\
	LAYOUT_DIR=$(ECO2_FAULTS)/$(1) ECO_START=$(ECO2_PLACED) SPARE_LIST=$(ECO2_PLACED_SPARES) $(2))

.PHONY: check-eco2-proof-fault check-eco2-edit-fault

$(ECO2_STAMPS)/placed_spares.sha: l4-place FORCE
	$(call stamp,sha256sum $(L4)/spare_list.tcl $(ECO2_PLACED).odb)

$(ECO2_PLACED_SPARES): $(ECO2_STAMPS)/placed_spares.sha
	@mkdir -p $(ECO2_FAULTS)/logs
	$(l4_stage_env) LAYOUT_DIR=$(L4_LAYOUT) LAYOUT_FINAL=$(ECO2_PLACED) SPARE_LIST=$(CURDIR)/$@ \
		$(layout_shell) $(L4)/spare_list.tcl > $(CURDIR)/$(ECO2_FAULTS)/logs/placed_spares.log 2>&1 || \
		{ tail -20 $(ECO2_FAULTS)/logs/placed_spares.log; rm -f $@; exit 1; }

check-eco2-proof-fault: NUM_LANES := $(L4_LANES)
check-eco2-proof-fault: $(ECO2_SYNTH) $(ECO2_PLACED_SPARES)
	@mkdir -p $(ECO2_FAULTS)/placed_edit/logs $(ECO2_FAULTS)/wrong_input/logs
	$(call eco2_fault_edit,placed_edit,)
	$(call equiv_run_on,$(ECO2_FAULTS)/placed_edit/eco2_edit.v,$(ECO2_SYNTH_DIR)/stages,$(ECO2_FAULTS)/placed_edit/equiv,$(ECO2_RTL),$(ECO2_SYNTH)) \
		> $(ECO2_FAULTS)/placed_edit/equiv.log 2>&1 || { tail -20 $(ECO2_FAULTS)/placed_edit/equiv.log; exit 1; }
	$(call eco2_fault_edit,wrong_input,ECO_RESULT_COLOR=m2_color)
	test $$(grep -c "^ECO: g_lane\[0\].u_lane.m2_color\[1\]\$$_DFF_P_ taken from" $(ECO2_FAULTS)/wrong_input/logs/eco2_edit.log) -eq 2
	! $(call equiv_run_on,$(ECO2_FAULTS)/wrong_input/eco2_edit.v,$(ECO2_SYNTH_DIR)/stages,$(ECO2_FAULTS)/wrong_input/equiv,$(ECO2_RTL),$(ECO2_SYNTH)) \
		> $(ECO2_FAULTS)/wrong_input/equiv.log 2>&1
	grep "$(equiv_reference_passed)" $(ECO2_FAULTS)/wrong_input/equiv.log
	grep "$(equiv_netlist_failed)" $(ECO2_FAULTS)/wrong_input/equiv.log
	@echo "the ECO's proof passed on the edit and failed on the edit that takes m2_color for ac_color"

check-eco2-edit-fault: $(ECO2_PLACED_SPARES)
	@mkdir -p $(ECO2_FAULTS)/missing_register/logs $(ECO2_FAULTS)/missing_spare/logs
	! ( $(call eco2_fault_edit,missing_register,ECO_AWARE=ac_aware_copy) )
	grep "ECO: no register g_lane\[0\].u_lane.ac_aware_copy" $(ECO2_FAULTS)/missing_register/logs/eco2_edit.log
	test ! -e $(ECO2_FAULTS)/missing_register/eco2_edit.odb
	sed 's/^spare_l0g0_oai21x1_0\t/spare_l0g0_oai21x1_7\t/' $(ECO2_PLACED_SPARES) > $(ECO2_FAULTS)/missing_spare/spares.tsv
	! cmp -s $(ECO2_PLACED_SPARES) $(ECO2_FAULTS)/missing_spare/spares.tsv
	! ( $(call eco2_fault_edit,missing_spare,SPARE_LIST=$(ECO2_FAULTS)/missing_spare/spares.tsv) )
	grep "ECO: spare spare_l0g0_oai21x1_7 of .* is not in " $(ECO2_FAULTS)/missing_spare/logs/eco2_edit.log
	test ! -e $(ECO2_FAULTS)/missing_spare/eco2_edit.odb
	@echo "the edit stopped on the missing register and on the missing spare"

# PICTURES
# One picture a lane around the spares that it uses, with their nets, and
# one of the whole die with every net whose wiring changed.
.PHONY: eco2-image

eco2-image: $(ECO2_ROUTED) eco2-windows
	PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DEF=$(ECO2_FINAL).def SPARE_RECORD=$(ECO2_LAYOUT)/eco2_spares.tsv \
		CHANGED_WINDOWS=$(ECO2_CHECKS)/windows.tsv LAYOUT_IMAGE=$(ECO2_DIR)/eco2_region.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash -gui \
		$(ECO2)/region_image.tcl > $(ECO2_LAYOUT)/logs/region_image.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/logs/region_image.log; exit 1; }
	grep "^marked" $(ECO2_LAYOUT)/logs/region_image.log
	test $$(grep -c "^marked 5 spares of lane" $(ECO2_LAYOUT)/logs/region_image.log) -eq $(L4_LANES)
	grep -q "^marked [0-9]* changed nets on the whole die" $(ECO2_LAYOUT)/logs/region_image.log

# CHECKS ON THE ECO'S LAYOUT
include $(ECO2)/checks.mk

# HAND-OFF VIEWS
include $(ECO2)/views.mk

# DRC COVER
include $(ECO2)/drc.mk

# The spare check's faults on a made-up ECO of release 1.3's placed layout,
# which CI has.
.PHONY: check-eco2-spares-fault-placed

check-eco2-spares-fault-placed: $(ECO2_PLACED_SPARES)
	$(MAKE) --no-print-directory check-eco2-spares-fault ECO2_START_DEF=$(ECO2_PLACED).def \
		ECO2_START_LIST=$(ECO2_PLACED_SPARES) ECO2_CHECKS=$(ECO2_DIR)/checks_placed

# The same faults on copies of the ECO's own DEF.
.PHONY: check-eco2-spares-fault-eco

check-eco2-spares-fault-eco: eco2-layout
	$(MAKE) --no-print-directory check-eco2-spares-fault ECO2_SPARES_FAULT_FROM=eco

# The routed netlist against the patched RTL, as the edit was proved.
.PHONY: eco2-equiv-final

eco2-equiv-final: NUM_LANES := $(L4_LANES)
eco2-equiv-final: $(ECO2_ROUTED) $(ECO2_SYNTH)
	$(call equiv_run_on,$(ECO2_FINAL).v,$(ECO2_SYNTH_DIR)/stages,$(ECO2_DIR)/equiv/final,$(ECO2_RTL),$(ECO2_SYNTH))

# PROJECT CHECKS ON THE ECO'S LAYOUT
# Clock trees at their routed arrivals, the GDS stack, the feed points, scan
# shift through every chain, the four-state reset and the SLVT share, as for
# release 1.3, on the ECO's netlist and GDS; the spare cells against the
# ECO's list and the masks against release 1.3's GDS.
.PHONY: eco2-checks eco2-crossings signoff-eco2

eco2-checks: eco2-layout
	python3 scripts/check_clock_tree.py $(ECO2_LAYOUT)/reports/10_clock_arrivals.tsv
	$(MAKE) --no-print-directory -o $(ECO2_FINAL).odb check-gds check-sources LAYOUT_DIR=$(ECO2_LAYOUT) SOURCES=$(L4_SOURCES)
	$(call l4_make,scan-shift reset-x vt-share,$(L4_LAYOUT),-o $(L4_LAYOUT)/5_scan_stitch.odb \
		GATE_NETLIST=$(ECO2_FINAL).v GATE_DIR=$(ECO2_DIR)/gate_sim)
	$(MAKE) --no-print-directory check-eco2-spares eco2-mask-xor eco2-windows

# CROSSINGS
# Setup and hold between the registers of clk and axi_clk, each corner in a
# session of its own, beside release 1.3's. No slack may be negative.
ECO2_CROSSINGS := $(ECO2_DIR)/crossings
ECO2_CROSSING_TABLES := $(foreach corner,$(G1_CROSSING_CORNERS),$(ECO2_CROSSINGS)/mtr_l4_eco2_$(corner).tsv)

$(ECO2_CROSSINGS)/mtr_l4_eco2_%.tsv: FORCE | $(ECO2_ROUTED)
	@mkdir -p $(ECO2_CROSSINGS)/logs
	@rm -f $@
	cd $(L4_ROOT) && CROSSING_CORNER=$* CROSSING_TABLE=$(CURDIR)/$@ PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO2_LAYOUT) \
		$(layout_shell) $(G1)/crossings.tcl > $(CURDIR)/$(ECO2_CROSSINGS)/logs/mtr_l4_eco2_$*.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(ECO2_CROSSINGS)/logs/mtr_l4_eco2_$*.log; rm -f $(CURDIR)/$@; exit 1; }

eco2-crossings: $(L4_CROSSING_TABLES) $(ECO2_CROSSING_TABLES)
	python3 scripts/check_crossings.py --release $(L4_CROSSING_TABLES) --grade $(ECO2_CROSSING_TABLES) --name eco2 \
		--full-reduction 0 --latch-reduction 0 | tee $(ECO2_CROSSINGS)/check.txt

# RELEASED LAYOUTS
# The routed DEFs of release 1.3 (run release-1.3) and of ECO 2 (runs
# eco2-trial to eco2-2), which release 1.4 keeps; the fault copies have one
# character changed.
L4_RELEASE_DEF_MD5 := 634e5bf411b24b161c73a39181ad51df
ECO2_RELEASE_DEF_MD5 := cef20c04f05d470a5ac684ee9d8a57fc

# $(call eco2_def_check,MD5,DEF,RELEASE)
eco2_def_check = echo "$(1)  $(2)" | md5sum --check --quiet && echo "PASS $(2) is release $(3)'s DEF"

.PHONY: check-eco2-release-defs check-eco2-release-defs-fault

check-eco2-release-defs: $(ECO2_ROUTED)
	@$(call eco2_def_check,$(L4_RELEASE_DEF_MD5),$(L4_FINAL).def,1.3)
	@$(call eco2_def_check,$(ECO2_RELEASE_DEF_MD5),$(ECO2_FINAL).def,1.4)

check-eco2-release-defs-fault: $(ECO2_ROUTED)
	@mkdir -p $(ECO2_DIR)/release_def
	for def in $(L4_FINAL) $(ECO2_FINAL); do \
		sed '0,/^DESIGN mtr ;/s//DESIGN mtr  ;/' $$def.def > $(ECO2_DIR)/release_def/$$(basename $$(dirname $$(dirname $$def))).def; \
	done
	! cmp -s $(L4_FINAL).def $(ECO2_DIR)/release_def/l4.def
	! cmp -s $(ECO2_FINAL).def $(ECO2_DIR)/release_def/l4_eco2.def
	! ( $(call eco2_def_check,$(L4_RELEASE_DEF_MD5),$(ECO2_DIR)/release_def/l4.def,1.3) ) > $(ECO2_DIR)/release_def/l4.log 2>&1
	grep -q "FAILED" $(ECO2_DIR)/release_def/l4.log
	! ( $(call eco2_def_check,$(ECO2_RELEASE_DEF_MD5),$(ECO2_DIR)/release_def/l4_eco2.def,1.4) ) \
		> $(ECO2_DIR)/release_def/l4_eco2.log 2>&1
	grep -q "FAILED" $(ECO2_DIR)/release_def/l4_eco2.log
	@echo "the DEF checks of releases 1.3 and 1.4 failed on changed copies"

# SIGN-OFF
signoff-eco2: eco2-layout $(ECO2_DESIGN) $(ECO2_SYNTH) $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(ECO2_CONFIG) --out $(BUILD)/signoff/mtr_l4_eco2 -j $(THREADS) $(SIGNOFF_FLAGS)

endif
