# ECO
# The routed layout is timed at each corner in a session of its own, in both
# modes, and only a miss of the flow's margins or limits starts a repair. With
# nothing to repair, 10_eco is a copy of 9_finish and is not timed again.
ECO_INPUT := $(LAYOUT_DIR)/9_finish
LAYOUT_ECO := $(LAYOUT_DIR)/10_eco
ECO_CORNERS := slow fast
ECO_MODES := func $(LAYOUT_SDC) shift constraints/mtr_shift.sdc
eco_env = $(layout_env) ECO_MODES="$(ECO_MODES)"

# $(call eco_timing,STAGE,ENVIRONMENT): a shell loop that times a stage at each corner
eco_timing = for corner in $(ECO_CORNERS); do \
		log=$(LAYOUT_DIR)/logs/10_eco_timing_$(1)_$$corner.log; \
		ECO_STAGE=$(1) ECO_CORNER=$$corner $(2) $(eco_env) $(layout_shell) flow/eco_timing.tcl > $$log 2>&1 || \
			{ tail -20 $$log; rm -f $@; exit 1; }; \
		grep -h "^ECO timing" $$log; \
	done

$(eval $(call layout_stage,10_eco,$(ECO_INPUT).odb,$(LAYOUT_LATE) flow/eco_timing.tcl constraints/mtr_shift.sdc))

# The repaired layout must meet the margins and limits at every corner.
$(LAYOUT_ECO).odb: $(LAYOUT_STAMPS)/10_eco.sha
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@rm -f $(LAYOUT_DIR)/reports/10_eco_timing_*.tsv
	@$(call eco_timing,$(notdir $(ECO_INPUT)),)
	$(eco_env) $(layout_shell) flow/10_eco.tcl > $(LAYOUT_DIR)/logs/10_eco.log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/logs/10_eco.log; rm -f $@; exit 1; }
	@grep -h "^ECO\|^worst\|^V1\|^router\|^antenna\|^wiring" $(LAYOUT_DIR)/logs/10_eco.log
	@if ! cmp -s $(ECO_INPUT).odb $@; then $(call eco_timing,10_eco,ECO_REQUIRE_MET=1); fi

$(LAYOUT_ECO).def $(LAYOUT_ECO).v $(LAYOUT_ECO).spef $(LAYOUT_DIR)/reports/10_clock_arrivals.tsv: $(LAYOUT_ECO).odb
	@test -s $@

eco: $(LAYOUT_ECO).odb

.PHONY: eco
