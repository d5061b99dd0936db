# HOLD IN THE FLOW'S TIMING AND IN SIGN-OFF'S
# The paths where sign-off reads less hold than the flow's last timing, at
# sign-off's worst corner and mode, side by side in three sessions.
LP_HOLD := $(LP_LAYOUT_DIR)/hold
LP_HOLD_SIGNOFF := $(BUILD)/signoff/lp-hold-slack$(if $(LP_TRIAL),-$(LP_TRIAL))
LP_HOLD_FAULTS := $(LP_HOLD)/faults
LP_HOLD_PATH_COUNT := 3
LP_HOLD_COMPARE := python3 scripts/lp_hold_compare.py

.PHONY: lp-hold check-lp-hold-fault

# SIGN-OFF'S SLACK
# Run again only where an input that the report lists has changed, or the
# configuration is newer. Slack that fails still leaves its reports.
$(LP_HOLD_SIGNOFF)/report.json: $(LP_CONFIG) signoff/mtr_l4_lp.limits.toml FORCE | lp-layout $(MACRO_LIB) $(STACK_TECH_LEF)
	@if [ -z "$(filter-out FORCE,$?)" ] && [ -s $@ ] && $(call lp_signoff_current,$@); then \
		echo "$@: sign-off's inputs unchanged"; \
	else \
		rm -f $@; \
		echo "signoff run $(LP_CONFIG) -D layout=$(LP_LAYOUT) --only slack --out $(LP_HOLD_SIGNOFF) -j $(THREADS)"; \
		signoff run $(LP_CONFIG) -D layout=$(LP_LAYOUT) --only slack --out $(LP_HOLD_SIGNOFF) -j $(THREADS) || test $$? -eq 1; \
	fi
	@test -s $@ || { echo "FAIL sign-off wrote no $@"; exit 1; }

# $(call lp_hold_session,FOLDER,SETTINGS): the flow's session on the final layout, at sign-off's worst corner
lp_hold_session = cd $(LP_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) SDC=$(LAYOUT_SDC) \
	LAYOUT_DIR=$(patsubst %/,%,$(dir $(LP_FINAL))) HOLD_STAGE=$(notdir $(LP_FINAL)) HOLD_MODES="$(ECO_MODES)" \
	HOLD_LIBRARY_CORNER=$$(cut -f2 $(CURDIR)/$(LP_HOLD)/worst.tsv) HOLD_OUT=$(CURDIR)/$(LP_HOLD)/$(1) $(2) \
	$(layout_shell) $(LP)/hold_paths.tcl > $(CURDIR)/$(LP_HOLD)/$(1).log 2>&1 || \
	{ tail -20 $(CURDIR)/$(LP_HOLD)/$(1).log; exit 1; }; \
	grep "^hold paths" $(CURDIR)/$(LP_HOLD)/$(1).log

# $(call lp_hold_compare_on,SIGN-OFF REPORTS,TABLE)
lp_hold_compare_on = $(LP_HOLD_COMPARE) compare --paths $(LP_HOLD)/paths.tsv \
	--side "flow:$(LP_HOLD)/flow_paths:ps:$(LP_HOLD)/flow_paths/constraints_$$(cut -f1 $(LP_HOLD)/worst.tsv).sdc" \
	--side "flow, sign-off SPEF:$(LP_HOLD)/flow_signoff_spef:ps:$(LP_HOLD)/flow_signoff_spef/constraints_$$(cut -f1 \
	$(LP_HOLD)/worst.tsv).sdc" \
	--side "sign-off:$(1):ns:$(1)/effective.sdc" --table $(2)

lp-hold: $(LP_HOLD_SIGNOFF)/report.json | lp-layout
	rm -rf $(LP_HOLD) && mkdir -p $(LP_HOLD)
	$(LP_HOLD_COMPARE) worst --signoff $(LP_HOLD_SIGNOFF) --config $(LP_CONFIG) --out $(LP_HOLD)/worst.tsv

# The flow's own extraction, every endpoint below 30 ps
	$(call lp_hold_session,flow,)
	$(LP_HOLD_COMPARE) select --signoff $(LP_HOLD_SIGNOFF) --worst $(LP_HOLD)/worst.tsv \
		--flow $(LP_HOLD)/flow/endpoints.tsv --count $(LP_HOLD_PATH_COUNT) --shortfalls $(LP_HOLD)/shortfalls.txt \
		--out $(LP_HOLD)/paths.tsv

# Sign-off's session, run from a copy that writes into a folder of its own
	$(LP_HOLD_COMPARE) signoff-session --signoff $(LP_HOLD_SIGNOFF) --paths $(LP_HOLD)/paths.tsv --out $(LP_HOLD)/signoff
	cd $(LP_HOLD)/signoff && $(OPENROAD) -no_splash -no_init -threads 1 -exit sta.tcl > sta.log 2>&1 || \
		{ tail -20 sta.log; exit 1; }
	grep -q "^SCRIPT FINISHED" $(LP_HOLD)/signoff/sta.log
	cmp $(LP_HOLD)/signoff/sta.tsv $(LP_HOLD_SIGNOFF)/timing/$$(cut -f1 $(LP_HOLD)/worst.tsv)/$$(cut -f2 $(LP_HOLD)/worst.tsv)/sta.tsv

# The paths in the flow's session, with its own extraction and with sign-off's
	$(call lp_hold_session,flow_paths,HOLD_SPEF=$$(sed -n 's/^hold paths: .* parasitics //p' $(CURDIR)/$(LP_HOLD)/flow.log) \
		HOLD_PATHS=$(CURDIR)/$(LP_HOLD)/paths.tsv)
	$(call lp_hold_session,flow_signoff_spef,HOLD_SPEF=$$(cat $(CURDIR)/$(LP_HOLD)/signoff/spef.txt) \
		HOLD_PATHS=$(CURDIR)/$(LP_HOLD)/paths.tsv)

# Comparison
	$(LP_HOLD_COMPARE) parasitics --flow $$(sed -n 's/^hold paths: .* parasitics //p' $(LP_HOLD)/flow.log) \
		--signoff $$(cat $(LP_HOLD)/signoff/spef.txt) --out $(LP_HOLD)/parasitics.txt
	$(call lp_hold_compare_on,$(LP_HOLD)/signoff,$(LP_HOLD)/table.txt)

# The comparison must fail on a sign-off report with a line that it does not
# know, and where one path's report is missing.
check-lp-hold-fault: lp-hold
	rm -rf $(LP_HOLD_FAULTS) && mkdir -p $(LP_HOLD_FAULTS)/unparsed $(LP_HOLD_FAULTS)/missing
	cp $(LP_HOLD)/signoff/effective.sdc $(LP_HOLD)/signoff/path_*.rpt $(LP_HOLD_FAULTS)/unparsed/
	awk '{ print } /library hold time/ && !done { sub(/library hold time/, "time given to startpoint"); print; done = 1 }' \
		$(LP_HOLD)/signoff/path_1.rpt > $(LP_HOLD_FAULTS)/unparsed/path_1.rpt
	! cmp -s $(LP_HOLD)/signoff/path_1.rpt $(LP_HOLD_FAULTS)/unparsed/path_1.rpt
	! $(call lp_hold_compare_on,$(LP_HOLD_FAULTS)/unparsed,$(LP_HOLD_FAULTS)/unparsed.txt) > $(LP_HOLD_FAULTS)/unparsed.log
	grep "^FAIL unparsed line .*/path_1.rpt:[0-9]*: .*time given to startpoint$$" $(LP_HOLD_FAULTS)/unparsed.log
	cp $(LP_HOLD)/signoff/effective.sdc $(LP_HOLD)/signoff/path_*.rpt $(LP_HOLD_FAULTS)/missing/
	rm $(LP_HOLD_FAULTS)/missing/path_2.rpt
	! $(call lp_hold_compare_on,$(LP_HOLD_FAULTS)/missing,$(LP_HOLD_FAULTS)/missing.txt) > $(LP_HOLD_FAULTS)/missing.log
	grep "^FAIL missing path report .*/path_2.rpt" $(LP_HOLD_FAULTS)/missing.log
	@echo "the hold comparison failed on an unknown report line and on a missing path"
