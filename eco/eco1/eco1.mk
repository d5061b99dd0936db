# FUNCTIONAL ECO 1
# A request to an unconfigured meter is marked red. Release 1.0's sources,
# scripts and layout stay as they are: the change is a patch that is applied
# to a copy in build/eco1, and a script on release 1.0's routed database.
ECO1 := eco/eco1
ECO1_DIR := $(BUILD)/eco1
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(ECO1)/rtl.patch $(ECO1)/bench.patch
ECO1_COPIED := design.json rtl model tb tests macros
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/mtr.v
ECO1_CONFIG := signoff/mtr_eco1.toml
ECO1_START := $(BUILD)/layout/10_eco
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_FINAL := $(ECO1_LAYOUT)/10_eco
ECO1_VIEWS := $(ECO1_DIR)/views

eco1_env = PLATFORM_DIR=$(LAYOUT_PLATFORM) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(ECO1_LAYOUT) ECO_START=$(ECO1_START) \
	NUM_LANES=$(NUM_LANES)

# $(call eco1_layout_make,TARGETS,SETTINGS): the frozen flow's later stages on the ECO's folder
eco1_layout_make = $(MAKE) --no-print-directory -o $(ECO1_LAYOUT)/9_finish.odb $(1) LAYOUT_DIR=$(ECO1_LAYOUT) $(2)

.PHONY: eco1-src eco1-unit eco1-bench eco1-synth eco1-edit eco1-equiv eco1-layout eco1-equiv-final \
	eco1-checks eco1-views eco1-image eco1-endpoints check-eco1-fault signoff-eco1

# PATCHED COPY
$(ECO1_STAMPS)/src.sha: FORCE
	$(call stamp,sha256sum $(ECO1_PATCHES) scripts/relocate_design.py; \
		find $(ECO1_COPIED) -type f -print0 | sort -z | xargs -0 sha256sum)

$(ECO1_DESIGN): $(ECO1_STAMPS)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	! find $(ECO1_SRC) -name '*.rej' | grep .
	python3 scripts/relocate_design.py $(ECO1_SRC)/design.json --root $(ECO1_SRC) --out $@

eco1-src: $(ECO1_DESIGN)

# The unit benches run in the copy, from its own sources.
eco1-unit: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -I $(CURDIR) -f $(CURDIR)/Makefile unit BUILD=$(CURDIR)/$(ECO1_DIR)

eco1-bench: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1-bench -j $(THREADS)

# SYNTHESIS
# The patched RTL goes through the frozen synthesis script, as the reference
# of the equivalence checks.
$(ECO1_STAMPS)/synth.sha: $(ECO1_DESIGN) $(STACK_TECH_LEF) FORCE
	$(call stamp,sha256sum $(ECO1_STAMPS)/src.sha $(FUNC_SDC) tools/synth.tcl $(STAMP_DIR)/stack.sha; \
		echo lanes $(NUM_LANES) vt $(SYNTH_VT) effort $(SYNTH_EFFORT); $(synth_version))

$(ECO1_SYNTH): $(ECO1_STAMPS)/synth.sha
	rm -rf $(ECO1_SYNTH_DIR)
	mkdir -p $(ECO1_SYNTH_DIR)
	$(call synth_run_in,$(ECO1_SYNTH_DIR),$(ECO1_RTL)) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log
	test -s $@
	cat $(ECO1_SYNTH_DIR)/counts.txt

eco1-synth: $(ECO1_SYNTH)

# EDIT
# On release 1.0's routed database: the gates in front of up_color, placed in
# free sites with every other cell where it stands.
$(ECO1_STAMPS)/edit.sha: $(ECO1_START).odb FORCE
	$(call layout_stamp,$(ECO1)/edit.tcl flow/corners.tcl $(LAYOUT_SHARED) $(ECO1_START).odb)

$(ECO1_LAYOUT)/eco1_edit.odb $(ECO1_LAYOUT)/eco1_edit.v &: $(ECO1_STAMPS)/edit.sha
	@mkdir -p $(ECO1_LAYOUT)/logs
	$(eco1_env) $(layout_shell) $(ECO1)/edit.tcl > $(ECO1_LAYOUT)/logs/eco1_edit.log 2>&1 || \
		{ tail -20 $(ECO1_LAYOUT)/logs/eco1_edit.log; rm -f $(ECO1_LAYOUT)/eco1_edit.odb; exit 1; }
	@grep "^ECO" $(ECO1_LAYOUT)/logs/eco1_edit.log

eco1-edit: $(ECO1_LAYOUT)/eco1_edit.odb

# The edited netlist must equal the patched RTL before anything is routed.
$(ECO1_DIR)/equiv/edit.pass: $(ECO1_LAYOUT)/eco1_edit.v $(ECO1_SYNTH)
	@rm -f $@
	$(call equiv_run_on,$<,$(ECO1_SYNTH_DIR)/stages,$(ECO1_DIR)/equiv/edit,$(ECO1_RTL),$(ECO1_SYNTH))
	touch $@

eco1-equiv: $(ECO1_DIR)/equiv/edit.pass

# ROUTE
$(ECO1_STAMPS)/route.sha: $(ECO1_LAYOUT)/eco1_edit.odb $(ECO1_DIR)/equiv/edit.pass FORCE
	$(call layout_stamp,$(ECO1)/route.tcl flow/corners.tcl $(LAYOUT_SHARED) $(LAYOUT_LATE) $(ECO1_LAYOUT)/eco1_edit.odb)

$(ECO1_LAYOUT)/9_finish.odb: $(ECO1_STAMPS)/route.sha
	$(eco1_env) $(layout_shell) $(ECO1)/route.tcl > $(ECO1_LAYOUT)/logs/eco1_route.log 2>&1 || \
		{ tail -20 $(ECO1_LAYOUT)/logs/eco1_route.log; rm -f $@; exit 1; }
	@grep "^ECO\|^worst\|^router\|^antenna\|^wiring" $(ECO1_LAYOUT)/logs/eco1_route.log

# The frozen flow's ECO stage times the routed ECO at each corner and repairs
# only where a margin is missed; its GDS stage then streams the result.
eco1-layout: $(ECO1_LAYOUT)/9_finish.odb
	$(call eco1_layout_make,gds)

eco1-equiv-final: eco1-layout $(ECO1_SYNTH)
	$(call equiv_run_on,$(ECO1_FINAL).v,$(ECO1_SYNTH_DIR)/stages,$(ECO1_DIR)/equiv/final,$(ECO1_RTL),$(ECO1_SYNTH))

# CHECKS ON THE ECO'S LAYOUT
# Chains, tree and stack are release 1.0's, so the same checks apply to the
# new netlist and GDS. The tree is checked at its routed arrivals.
eco1-checks: eco1-layout
	$(call eco1_layout_make,check-gds)
	python3 scripts/check_clock_tree.py $(ECO1_LAYOUT)/reports/10_clock_arrivals.tsv
	$(MAKE) --no-print-directory scan-shift reset-x vt-share GATE_NETLIST=$(ECO1_FINAL).v GATE_DIR=$(ECO1_DIR)/gate_sim

eco1-views: eco1-layout
	$(call eco1_layout_make,views check-views check-views-fault,VIEWS_DIR=$(ECO1_VIEWS))

# PICTURES
# One picture a lane around its new cells, which are marked with their nets.
eco1-image: eco1-layout
	PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DEF=$(ECO1_FINAL).def LAYOUT_IMAGE=$(ECO1_DIR)/eco1_region.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -gui $(ECO1)/region_image.tcl \
		> $(ECO1_LAYOUT)/logs/region_image.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/region_image.log; exit 1; }
	grep "^marked" $(ECO1_LAYOUT)/logs/region_image.log
	test $$(grep -c "^marked 2 new cells of lane" $(ECO1_LAYOUT)/logs/region_image.log) -eq $(NUM_LANES)

# FAULTS
# The proof must fail on the edit moved to res_color behind wb_configured,
# and the script must stop where a register it needs is missing.
ECO1_FAULTS := $(ECO1_DIR)/faults

check-eco1-fault: $(ECO1_START).odb $(ECO1_SYNTH)
	@mkdir -p $(ECO1_FAULTS)/res_color/logs $(ECO1_FAULTS)/missing/logs
	$(eco1_env) LAYOUT_DIR=$(ECO1_FAULTS)/res_color ECO_TARGET=res_color ECO_FLAG=wb_configured \
		$(layout_shell) $(ECO1)/edit.tcl > $(ECO1_FAULTS)/res_color/logs/eco1_edit.log 2>&1
	grep -q "^ECO: lane 0 bit 1: eco1_lane0_res_color1 (OR2x2_ASAP7_75t_L) drives .*res_color\[1\]" \
		$(ECO1_FAULTS)/res_color/logs/eco1_edit.log
	! $(call equiv_run_on,$(ECO1_FAULTS)/res_color/eco1_edit.v,$(ECO1_SYNTH_DIR)/stages,$(ECO1_FAULTS)/res_color/equiv,$(ECO1_RTL),$(ECO1_SYNTH)) \
		> $(ECO1_FAULTS)/res_color/equiv.log 2>&1
	grep "$(equiv_reference_passed)" $(ECO1_FAULTS)/res_color/equiv.log
	grep "$(equiv_netlist_failed)" $(ECO1_FAULTS)/res_color/equiv.log
	! $(eco1_env) LAYOUT_DIR=$(ECO1_FAULTS)/missing ECO_FLAG=ac_configured_copy \
		$(layout_shell) $(ECO1)/edit.tcl > $(ECO1_FAULTS)/missing/logs/eco1_edit.log 2>&1
	grep "ECO: no register g_lane\[0\].u_lane.ac_configured_copy" $(ECO1_FAULTS)/missing/logs/eco1_edit.log
	test ! -e $(ECO1_FAULTS)/missing/eco1_edit.odb
	@echo "the ECO's proof failed on the edit at res_color, and the script stopped on a missing register"

# SIGN-OFF
signoff-eco1: eco1-layout $(ECO1_SYNTH) $(MACRO_LIB) $(STACK_TECH_LEF)
	signoff run $(ECO1_CONFIG) --out $(BUILD)/signoff/mtr_eco1 -j $(THREADS) $(SIGNOFF_FLAGS)

# SLACK AT THE EDITED REGISTERS
# Both layouts, each in a session of its own, side by side.
eco1-endpoints: eco1-layout
	PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(BUILD)/layout ENDPOINT_TABLE=$(ECO1_DIR)/up_color_release_1.0.tsv \
		$(layout_shell) $(ECO1)/endpoint_slack.tcl > $(ECO1_LAYOUT)/logs/endpoints_release.log 2>&1
	PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO1_LAYOUT) ENDPOINT_TABLE=$(ECO1_DIR)/up_color_eco1.tsv \
		$(layout_shell) $(ECO1)/endpoint_slack.tcl > $(ECO1_LAYOUT)/logs/endpoints_eco1.log 2>&1
	paste $(ECO1_DIR)/up_color_release_1.0.tsv $(ECO1_DIR)/up_color_eco1.tsv | \
		awk -F'\t' 'NR == 1 { print "corner\tcheck\tpin\trelease_1.0_ps\teco1_ps\tchange_ps"; next } \
			$$3 != $$7 { print "FAIL rows differ: " $$3 " " $$7; exit 1 } \
			{ printf "%s\t%s\t%s\t%s\t%s\t%+.1f\n", $$1, $$2, $$3, $$4, $$8, $$8 - $$4 }' | tee $(ECO1_DIR)/up_color_slack.tsv
