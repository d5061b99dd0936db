# POWER BREAKDOWN
# Sign-off's power of a routed layout by instance class: register files, the
# clock network, flops, the hold repair's buffers by the path that they serve,
# spares and ties, and the other logic. Release 1.4's layout first, and the
# new release's by the same function.
LP_BREAKDOWN := $(LP_DIR)/breakdown
LP_BREAKDOWN_SIGNOFF := $(BUILD)/signoff/lp-breakdown
LP_BREAKDOWN_FAULTS := $(LP_BREAKDOWN)/faults

.PHONY: lp-breakdown check-lp-breakdown-fault

# SIGN-OFF'S POWER
# $(call lp_signoff_current,REPORT): exit 0 if every input that REPORT records still has its sum
lp_signoff_current = python3 -c 'import json, sys; sys.stdout.writelines(f"{sha}  {path}\n" \
	for path, sha in json.load(open(sys.argv[1]))["inputs"].items())' $(1) | sha256sum --check --quiet --strict

# The report lists each input that sign-off read with its sum, so the run is
# repeated only where one of these changed or the configuration is newer. A
# run that ends in SIGNOFF FAIL (exit 1) for its slack or clock checks still
# leaves its power, so the breakdown holds the power check to pass instead,
# and the report stays in place when it does not.
$(LP_BREAKDOWN_SIGNOFF)/report.json: $(ECO2_CONFIG) signoff/mtr_l4.limits.toml $(L4_SOURCES) FORCE | eco2-layout $(MACRO_LIB)
	@if [ -z "$(filter-out FORCE,$?)" ] && [ -s $@ ] && $(call lp_signoff_current,$@); then \
		echo "$@: sign-off's inputs unchanged"; \
	else \
		rm -f $@; \
		echo "signoff run $(ECO2_CONFIG) --only power,clocks,slack --out $(LP_BREAKDOWN_SIGNOFF) -j $(THREADS)"; \
		signoff run $(ECO2_CONFIG) --only power,clocks,slack --out $(LP_BREAKDOWN_SIGNOFF) -j $(THREADS) || test $$? -eq 1; \
	fi
	@test -s $@ || { echo "FAIL sign-off wrote no $@"; exit 1; }

# CLASSES AND BREAKDOWN
# $(call lp_breakdown_table,CLASSES,SIGN-OFF FOLDER,CONFIGURATION,DEF,TABLE)
lp_breakdown_table = python3 scripts/power_breakdown.py --classes $(1) --signoff $(2) --config $(3) --def $(4) --table $(5)

# $(call lp_breakdown,DATABASE,SIGN-OFF FOLDER,OUTPUT STEM[,CONFIGURATION]): the classes of the
# database's instances in STEM.classes.tsv, and sign-off's power by class in STEM.tsv and STEM.txt.
# The configuration gives the macros' stated power, the new release's by default.
define lp_breakdown
	@mkdir -p $(dir $(3))
	cd $(L4_ROOT) && PLATFORM_DIR=$(LAYOUT_PLATFORM) SDC=$(LAYOUT_SDC) POWER_DATABASE=$(1) \
		POWER_CLASSES=$(CURDIR)/$(3).classes.tsv $(layout_shell) $(LP)/power_classes.tcl > $(CURDIR)/$(3).classes.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(3).classes.log; rm -f $(CURDIR)/$(3).classes.tsv; exit 1; }
	@grep "^clock network\|^class\|^hold buffers\|^power classes" $(3).classes.log
	$(call lp_breakdown_table,$(3).classes.tsv,$(2),$(or $(4),$(LP_CONFIG)),$(basename $(1)).def,$(3).tsv) | tee $(3).txt
endef

lp-breakdown: $(LP_BREAKDOWN_SIGNOFF)/report.json | eco2-layout
	$(call lp_breakdown,$(ECO2_FINAL).odb,$(LP_BREAKDOWN_SIGNOFF),$(LP_BREAKDOWN)/release_1.4,$(ECO2_CONFIG))

# The breakdown must fail on a power table without the register files' rows,
# where the groups fall short of sign-off's total, and on classes that lack
# one hold buffer.
check-lp-breakdown-fault: lp-breakdown
	@mkdir -p $(LP_BREAKDOWN_FAULTS)/no_macros/power
	cp $(LP_BREAKDOWN_SIGNOFF)/report.json $(LP_BREAKDOWN_FAULTS)/no_macros/report.json
	awk -F'\t' '$$2 != "fakeregfile_128x64"' $(LP_BREAKDOWN_SIGNOFF)/power/instances.tsv \
		> $(LP_BREAKDOWN_FAULTS)/no_macros/power/instances.tsv
	! cmp -s $(LP_BREAKDOWN_SIGNOFF)/power/instances.tsv $(LP_BREAKDOWN_FAULTS)/no_macros/power/instances.tsv
	! $(call lp_breakdown_table,$(LP_BREAKDOWN)/release_1.4.classes.tsv,$(LP_BREAKDOWN_FAULTS)/no_macros,$(ECO2_CONFIG),\
		$(ECO2_FINAL).def,$(LP_BREAKDOWN_FAULTS)/no_macros.tsv) > $(LP_BREAKDOWN_FAULTS)/no_macros.log
	grep "^FAIL classed instances not in the power table: 8 " $(LP_BREAKDOWN_FAULTS)/no_macros.log
	grep "^FAIL groups sum to .* more than 1%" $(LP_BREAKDOWN_FAULTS)/no_macros.log
	awk -F'\t' '!dropped && $$3 ~ /^hold buffers/ { dropped = 1; next } 1' $(LP_BREAKDOWN)/release_1.4.classes.tsv \
		> $(LP_BREAKDOWN_FAULTS)/missing_hold.classes.tsv
	! cmp -s $(LP_BREAKDOWN)/release_1.4.classes.tsv $(LP_BREAKDOWN_FAULTS)/missing_hold.classes.tsv
	! $(call lp_breakdown_table,$(LP_BREAKDOWN_FAULTS)/missing_hold.classes.tsv,$(LP_BREAKDOWN_SIGNOFF),$(ECO2_CONFIG),\
		$(ECO2_FINAL).def,$(LP_BREAKDOWN_FAULTS)/missing_hold.tsv) > $(LP_BREAKDOWN_FAULTS)/missing_hold.log
	grep "^FAIL instances of the power table without a class: 1 (hold" $(LP_BREAKDOWN_FAULTS)/missing_hold.log
	@echo "power_breakdown failed on the power table without the register files and on the classes without a hold buffer"
