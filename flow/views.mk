# HAND-OFF VIEWS
# The routed block's views for chip integration, built into build/views and
# never committed.
ifndef LAYOUT_FINAL
$(error flow/views.mk takes LAYOUT_FINAL from the layout stages: include it after them)
endif

VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_FAULTS := $(VIEWS_DIR)/faults
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_COMPARE_CORNERS := ss ff
VIEWS_TECH_LEF := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mtr_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mtr_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mtr_$(mode).sdc)
VIEWS_PHYSICAL := $(VIEWS_DIR)/mtr.lef $(VIEWS_DIR)/mtr.v $(VIEWS_DIR)/mtr_physical.v
VIEWS := $(VIEWS_DIR)/mtr.gds $(VIEWS_PHYSICAL) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

views_env = PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_FINAL=$(LAYOUT_FINAL) VIEWS_DIR=$(VIEWS_DIR)

# $(call views_session,SCRIPT,LOG,SETTINGS): one layout session, stopped on its first error
views_session = mkdir -p $(dir $(2)); $(3) $(views_env) $(layout_shell) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: views check-views check-view-pins check-view-ports check-view-read check-view-timing check-views-fault

# VIEWS
$(VIEWS_DIR)/mtr.gds: $(LAYOUT_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_PHYSICAL) &: $(LAYOUT_FINAL).odb flow/views.tcl flow/settings.tcl
	$(call views_session,flow/views.tcl,$(VIEWS_LOGS)/views.log)
	@grep "^views:" $(VIEWS_LOGS)/views.log

# The constraints' helpers are evaluated on the routed block, so the written
# files source nothing.
$(VIEWS_DIR)/mtr_%.sdc: $(LAYOUT_FINAL).odb constraints/mtr_%.sdc flow/views_sdc.tcl flow/corners.tcl $(LAYOUT_SHARED)
	$(call views_session,flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_$*.log,VIEW_MODE=$* SDC=constraints/mtr_$*.sdc VIEW_SDC=$@)
	@grep "^reference\|^wrote" $(VIEWS_LOGS)/sdc_$*.log

# The timing models are written without the driving cell on the ports, which
# the top adds for itself.
$(VIEWS_WORK)/mtr_func_model.sdc: $(VIEWS_DIR)/mtr_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@echo "$$(grep -c '^set_driving_cell' $<) driving cells left out of the model's constraints"

# One session a corner. The extraction rules hold one model, so the three
# SPEF files carry the same wires and differ only in rounding.
$(VIEWS_DIR)/mtr_%.lib $(VIEWS_DIR)/mtr_%.spef: $(LAYOUT_FINAL).odb $(VIEWS_WORK)/mtr_func_model.sdc \
		flow/views_corner.tcl flow/corners.tcl $(LAYOUT_SHARED) $(LAYOUT_PLATFORM)/rcx_patterns.rules
	$(call views_session,flow/views_corner.tcl,$(VIEWS_LOGS)/corner_$*.log,VIEW_CORNER=$* SDC=$(VIEWS_WORK)/mtr_func_model.sdc)
	@grep "^views $*:" $(VIEWS_LOGS)/corner_$*.log

views: $(VIEWS)
	@ls -l $(VIEWS)

# CHECKS
check-views: check-view-pins check-view-ports check-view-read check-view-timing

check-view-pins: $(VIEWS_DIR)/mtr.lef $(LAYOUT_FINAL).def
	python3 scripts/check_lef_pins.py --def $(LAYOUT_FINAL).def --lef $(VIEWS_DIR)/mtr.lef --tech-lef $(VIEWS_TECH_LEF)

check-view-ports: $(VIEWS_PHYSICAL) $(VIEWS_LIBS)
	python3 scripts/check_views_ports.py --verilog $(VIEWS_DIR)/mtr.v --physical $(VIEWS_DIR)/mtr_physical.v \
		--lef $(VIEWS_DIR)/mtr.lef --lib $(VIEWS_LIBS)

# Each view is read in a session of its own: kind, file, Liberty corner of the
# cells, and the warnings that may stand. The physical netlist holds fillers
# and taps, which have no Liberty cells (ORD-2011).
VIEWS_READS := lef:mtr.lef:SS $(foreach corner,$(VIEWS_CORNERS),lib:mtr_$(corner).lib:SS) \
	netlist:mtr.v:SS netlist:mtr_physical.v:SS:ORD-2011 \
	$(foreach corner,$(VIEWS_CORNERS),spef:mtr_$(corner).spef:SS) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,SS TT FF,sdc:mtr_$(mode).sdc:$(corner)))

# $(call view_read,KIND,FILE,LIB_CORNER,LOG,ALLOWED): exit 1 with a FAIL line unless the view reads cleanly
view_read = VIEW_KIND=$(1) VIEW_FILE=$(2) VIEW_LIB_CORNER=$(3) VIEW_GAPS=$(4:.log=.gaps) \
	$(views_env) $(layout_shell) flow/view_read.tcl > $(4) 2>&1 || true; \
	python3 scripts/check_views_read.py $(4) --kind $(1) --view $(2) --allow $(5)

check-view-read: $(VIEWS)
	@mkdir -p $(VIEWS_LOGS)
	@for entry in $(VIEWS_READS); do \
		IFS=: read -r kind file corner allowed <<< "$$entry"; \
		$(call view_read,$$kind,$(VIEWS_DIR)/$$file,$$corner,$(VIEWS_LOGS)/read_$${kind}_$${file%.*}_$${corner}.log,$$allowed); \
	done

# Flat timing of a top that holds the block both as its model and as its
# routed netlist; every port arc must agree within 5 ps.
$(VIEWS_WORK)/compare_%.tsv: $(VIEWS_DIR)/mtr_%.lib $(VIEWS_DIR)/mtr_%.spef $(VIEWS_DIR)/mtr.v $(VIEWS_DIR)/mtr.lef \
		$(VIEWS_DIR)/mtr_func.sdc flow/view_compare.tcl flow/corners.tcl $(LAYOUT_SHARED)
	$(call views_session,flow/view_compare.tcl,$(VIEWS_WORK)/compare_$*.log,VIEW_CORNER=$* VIEW_WORK=$(VIEWS_WORK))
	@test -s $@

VIEWS_COMPARE_TABLES := $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_WORK)/compare_$(corner).tsv)
views_compare_arguments = $(foreach corner,$(VIEWS_COMPARE_CORNERS),\
	--corner $(VIEWS_WORK)/compare_$(corner).tsv $(VIEWS_WORK)/compare_$(corner).log $(VIEWS_DIR)/mtr_$(corner).lib)

check-view-timing: $(VIEWS_COMPARE_TABLES)
	python3 scripts/compare_views_timing.py $(views_compare_arguments) | tee $(VIEWS_LOGS)/compare.txt

# FAULTS
# Each check must fail with its message on a faulty copy of one view: a pin
# moved 0.24 um, an output turned into an input, a port that the netlist
# lacks, a net that it names otherwise, and a setup check 10 ps late.
check-views-fault: $(VIEWS)
	@mkdir -p $(VIEWS_FAULTS)
	python3 scripts/views_faults.py move-pin $(VIEWS_DIR)/mtr.lef $(VIEWS_FAULTS)/moved_pin.lef --name 'req_valid[0]' --step 0.24
	! python3 scripts/check_lef_pins.py --def $(LAYOUT_FINAL).def --lef $(VIEWS_FAULTS)/moved_pin.lef \
		--tech-lef $(VIEWS_TECH_LEF) > $(VIEWS_FAULTS)/moved_pin.log
	grep "^FAIL pin req_valid\[0\]: LEF S M5" $(VIEWS_FAULTS)/moved_pin.log
	python3 scripts/views_faults.py flip-direction $(VIEWS_DIR)/mtr_tt.lib $(VIEWS_FAULTS)/flipped_output.lib --name 'res_valid[0]'
	! python3 scripts/check_views_ports.py --verilog $(VIEWS_DIR)/mtr.v --physical $(VIEWS_DIR)/mtr_physical.v \
		--lef $(VIEWS_DIR)/mtr.lef --lib $(VIEWS_DIR)/mtr_ss.lib $(VIEWS_FAULTS)/flipped_output.lib \
		> $(VIEWS_FAULTS)/flipped_output.log
	grep "^FAIL $(VIEWS_FAULTS)/flipped_output.lib: res_valid\[0\] is input" $(VIEWS_FAULTS)/flipped_output.log
	python3 scripts/views_faults.py rename-port $(VIEWS_DIR)/mtr_func.sdc $(VIEWS_FAULTS)/missing_port.sdc \
		--name 'req_valid[0]' --other 'req_valid[5]'
	! ( $(call view_read,sdc,$(VIEWS_FAULTS)/missing_port.sdc,SS,$(VIEWS_FAULTS)/missing_port_read.log,) ) \
		> $(VIEWS_FAULTS)/missing_port.log
	grep "^FAIL view read sdc .*port 'req_valid\[5\]' not found" $(VIEWS_FAULTS)/missing_port.log
	python3 scripts/views_faults.py rename-net $(VIEWS_DIR)/mtr_ss.spef $(VIEWS_FAULTS)/renamed_net.spef \
		--name _00001_ --other _00001_renamed
	! ( $(call view_read,spef,$(VIEWS_FAULTS)/renamed_net.spef,SS,$(VIEWS_FAULTS)/renamed_net_read.log,) ) \
		> $(VIEWS_FAULTS)/renamed_net.log
	grep "^FAIL view read spef .*_00001_renamed" $(VIEWS_FAULTS)/renamed_net.log
	python3 scripts/views_faults.py shift-setup $(VIEWS_DIR)/mtr_ss.lib $(VIEWS_FAULTS)/late_setup.lib \
		--name 'req_valid[0]' --step 10
	$(call views_session,flow/view_compare.tcl,$(VIEWS_FAULTS)/compare_ss.log,VIEW_CORNER=ss \
		VIEW_MODEL=$(VIEWS_FAULTS)/late_setup.lib VIEW_WORK=$(VIEWS_FAULTS) VIEW_TABLE=$(VIEWS_FAULTS)/compare_ss.tsv)
	! python3 scripts/compare_views_timing.py --corner $(VIEWS_FAULTS)/compare_ss.tsv $(VIEWS_FAULTS)/compare_ss.log \
		$(VIEWS_FAULTS)/late_setup.lib > $(VIEWS_FAULTS)/late_setup.log
	grep "^FAIL ss req_valid\[0\] setup rise: .* differs by -" $(VIEWS_FAULTS)/late_setup.log
	@echo "the view checks failed on all five faulty views"
