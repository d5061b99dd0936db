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

# ECO DEMONSTRATIONS
# On a copy of the finished layout, a hold margin above the layout's own FF
# hold slack must make the stage repair, route again cleanly and meet the
# margin. A setup margin beyond reach must stop it.
ECO_DEMO := $(LAYOUT_DIR)/faults/eco
ECO_DEMO_HOLD_MARGIN := 12
ECO_DEMO_SETUP_MARGIN := 200

define eco_demo_copy
	rm -rf $(1) && mkdir -p $(1)/reports
	cp $(ECO_INPUT).odb $(ECO_INPUT).def $(ECO_INPUT).v $(ECO_INPUT).spef $(1)/
	cp $(LAYOUT_DIR)/reports/9_clock_arrivals.tsv $(1)/reports/
endef

check-eco-repair: $(ECO_INPUT).odb
	$(call eco_demo_copy,$(ECO_DEMO)/hold)
	$(MAKE) --no-print-directory -o $(ECO_DEMO)/hold/9_finish.odb eco LAYOUT_DIR=$(ECO_DEMO)/hold \
		ECO_HOLD_MARGIN=$(ECO_DEMO_HOLD_MARGIN) > $(ECO_DEMO)/hold.log 2>&1 || { tail -20 $(ECO_DEMO)/hold.log; exit 1; }
	grep -q "^ECO: hold fails" $(ECO_DEMO)/hold/logs/10_eco.log
	grep -q "^router violations: 0$$" $(ECO_DEMO)/hold/logs/10_eco.log
	! cmp -s $(ECO_DEMO)/hold/9_finish.odb $(ECO_DEMO)/hold/10_eco.odb
	grep -h "^ECO timing 10_eco" $(ECO_DEMO)/hold/logs/10_eco_timing_10_eco_*.log
	@echo "the ECO stage repaired hold to $(ECO_DEMO_HOLD_MARGIN) ps and routed again cleanly"

check-eco-fault: $(ECO_INPUT).odb
	$(call eco_demo_copy,$(ECO_DEMO)/setup)
	! $(MAKE) --no-print-directory -o $(ECO_DEMO)/setup/9_finish.odb eco LAYOUT_DIR=$(ECO_DEMO)/setup \
		ECO_SETUP_MARGIN=$(ECO_DEMO_SETUP_MARGIN) > $(ECO_DEMO)/setup.log 2>&1
	grep -q "10_eco still fails at slow in mode func" $(ECO_DEMO)/setup.log
	test ! -e $(ECO_DEMO)/setup/10_eco.odb
	@echo "the ECO stage stopped on a setup margin of $(ECO_DEMO_SETUP_MARGIN) ps that it could not meet"

.PHONY: check-eco-repair check-eco-fault
