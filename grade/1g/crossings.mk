# CROSSINGS
# Setup and hold between the registers of clk and axi_clk on release 1.0's
# routed layout and on the grade's, each corner in a session of its own. A
# check starts from release 1.0's slack less the time that the shorter period
# takes off its path (setup, and hold through a lockup latch), and no slack of
# the grade may be negative.
G1_CROSSINGS := $(G1_DIR)/crossings
G1_CROSSING_CORNERS := slow fast
G1_RELEASE_TABLES := $(foreach corner,$(G1_CROSSING_CORNERS),$(G1_CROSSINGS)/release_1.0_$(corner).tsv)
G1_CROSSING_TABLES := $(foreach corner,$(G1_CROSSING_CORNERS),$(G1_CROSSINGS)/mtr_1g_$(corner).tsv)

# clk loses 250 ps of its period, and a lockup latch's path is timed over half of it.
G1_FULL_REDUCTION := 250
G1_LATCH_REDUCTION := 125

# $(call g1_crossing_table,LAYOUT FOLDER,CONSTRAINTS): the session that writes one corner's table,
# the corner being the stem
define g1_crossing_table
	@mkdir -p $(G1_CROSSINGS)/logs
	@rm -f $@
	CROSSING_CORNER=$* CROSSING_SDC=$(2) CROSSING_TABLE=$@ PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(1) \
		$(layout_shell) $(G1)/crossings.tcl > $(G1_CROSSINGS)/logs/$(basename $(@F)).log 2>&1 || \
		{ tail -20 $(G1_CROSSINGS)/logs/$(basename $(@F)).log; rm -f $@; exit 1; }
endef

# $(call g1_check_crossings,GRADE TABLES)
g1_check_crossings = python3 scripts/check_crossings.py --release $(G1_RELEASE_TABLES) --grade $(1) \
	--full-reduction $(G1_FULL_REDUCTION) --latch-reduction $(G1_LATCH_REDUCTION)

.PHONY: 1g-crossings check-1g-crossings-fault

$(G1_CROSSINGS)/release_1.0_%.tsv: $(BUILD)/layout/10_eco.odb FORCE
	$(call g1_crossing_table,$(BUILD)/layout,$(FUNC_SDC))

$(G1_CROSSINGS)/mtr_1g_%.tsv: FORCE | 1g-layout
	$(call g1_crossing_table,$(G1_LAYOUT),$(G1_SDC))

1g-crossings: $(G1_RELEASE_TABLES) $(G1_CROSSING_TABLES)
	$(call g1_check_crossings,$(G1_CROSSING_TABLES)) | tee $(G1_CROSSINGS)/check.txt

# The check must fail on a copy of the grade's slow table with the setup slack
# of clk to axi_clk between flops at -1 ps, and on a copy of its fast table
# without the row of hold from axi_clk to clk between flops.
check-1g-crossings-fault: $(G1_RELEASE_TABLES) $(G1_CROSSING_TABLES)
	@mkdir -p $(G1_CROSSINGS)/faults
	awk -F'\t' -v OFS='\t' '$$2 == "clk->axi_clk" && $$3 == "flop" && $$4 == "setup" { $$5 = "-1.0" } 1' \
		$(G1_CROSSINGS)/mtr_1g_slow.tsv > $(G1_CROSSINGS)/faults/negative_slow.tsv
	! cmp -s $(G1_CROSSINGS)/mtr_1g_slow.tsv $(G1_CROSSINGS)/faults/negative_slow.tsv
	! $(call g1_check_crossings,$(G1_CROSSINGS)/faults/negative_slow.tsv $(G1_CROSSINGS)/mtr_1g_fast.tsv) \
		> $(G1_CROSSINGS)/faults/negative.log
	grep "^FAIL clk->axi_clk flop setup at slow: grade slack -1.0 ps" $(G1_CROSSINGS)/faults/negative.log
	awk -F'\t' '!($$2 == "axi_clk->clk" && $$3 == "flop" && $$4 == "hold")' \
		$(G1_CROSSINGS)/mtr_1g_fast.tsv > $(G1_CROSSINGS)/faults/missing_fast.tsv
	! cmp -s $(G1_CROSSINGS)/mtr_1g_fast.tsv $(G1_CROSSINGS)/faults/missing_fast.tsv
	! $(call g1_check_crossings,$(G1_CROSSINGS)/mtr_1g_slow.tsv $(G1_CROSSINGS)/faults/missing_fast.tsv) \
		> $(G1_CROSSINGS)/faults/missing.log
	grep "^FAIL axi_clk->clk flop hold at fast: a row of release 1.0 with none" $(G1_CROSSINGS)/faults/missing.log
	@echo "check_crossings failed on the negative slack and on the missing row"
