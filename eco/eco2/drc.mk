# ECO 2 DRC COVER
# Sign-off's deck reads 36 of the derivative's 117 windows in a draw set by a
# seed. Sign-off's own draw of the ECO and the draws of these seeds, each run
# alone in a folder of its own on the ECO's final layout, must together read
# every window that the changed wires cross, each in a draw that passed.
ifdef L4

ECO2_DRC_SEEDS := 3 4 5
ECO2_DRC_DRAWS := $(foreach seed,$(ECO2_DRC_SEEDS),$(BUILD)/signoff/eco2-drc-seed$(seed)/report.json)
ECO2_SIGNOFF := $(BUILD)/signoff/mtr_l4_eco2
ECO2_DRC_COVER := $(ECO2_DIR)/drc_cover
ECO2_DRC_TABLE := $(ECO2_DRC_COVER)/draws.tsv
ECO2_CHANGED_WINDOWS := $(ECO2_CHECKS)/windows.tsv

.PHONY: eco2-drc-draws eco2-drc-cover check-eco2-drc-cover-fault

# DRAWS
# The three draws run side by side, each on THREADS cores.
$(BUILD)/signoff/eco2-drc-seed%/report.json: $(ECO2_FINAL).gds $(ECO2_FINAL).def
	signoff run $(ECO2_CONFIG) --only drc --seed $* --out $(BUILD)/signoff/eco2-drc-seed$* -j $(THREADS)

eco2-drc-draws: $(ECO2_DRC_DRAWS)

# COVER
# Every draw's report.json records the sha256 of the GDS and DEF that it read
# among its inputs, and the check compares them with the ECO's files, so a
# draw of an earlier layout fails however new its folder is.
eco2_drc_arguments = --draw signoff $(ECO2_SIGNOFF)/drc \
	$(foreach seed,$(ECO2_DRC_SEEDS),--draw seed$(seed) $(BUILD)/signoff/eco2-drc-seed$(seed)/drc)

# $(call eco2_drc_check,CHANGED WINDOWS): the changed windows against the draw table
eco2_drc_check = python3 scripts/check_drc_cover.py --draws $(ECO2_DRC_TABLE) --changed $(1) \
	--gds $(ECO2_FINAL).gds --def $(ECO2_FINAL).def $(eco2_drc_arguments)

eco2-drc-cover: eco2-windows
	$(MAKE) --no-print-directory -j $(words $(ECO2_DRC_SEEDS)) eco2-drc-draws
	@mkdir -p $(ECO2_DRC_COVER)
	@test -s $(ECO2_SIGNOFF)/report.json && test -s $(ECO2_SIGNOFF)/drc/violations.txt || \
		{ echo "FAIL no sign-off draw of ECO 2 in $(ECO2_SIGNOFF): make signoff-eco2 first"; exit 1; }
	$(LAYOUT_PYTHON) scripts/drc_windows.py --jobs $(THREADS) --gds $(ECO2_FINAL).gds --def $(ECO2_FINAL).def \
		$(eco2_drc_arguments) --table $(ECO2_DRC_TABLE) | tee $(ECO2_DRC_COVER)/draws.txt
	$(call eco2_drc_check,$(ECO2_CHANGED_WINDOWS)) | tee $(ECO2_DRC_COVER)/cover.txt

# The cover must fail on the changed windows with one more row, for the first
# window of the grid that the draw table shows no draw read. It reuses the
# table of the last eco2-drc-cover.
ECO2_DRC_FAULTS := $(ECO2_DRC_COVER)/faults

check-eco2-drc-cover-fault: eco2-drc-draws
	@$(call eco2_need,$(ECO2_DRC_TABLE),make eco2-drc-cover)
	@$(call eco2_need,$(ECO2_CHANGED_WINDOWS),make eco2-windows)
	@mkdir -p $(ECO2_DRC_FAULTS)
	rm -f $(ECO2_DRC_FAULTS)/unread_window.txt
	awk -F'\t' -v OFS='\t' -v named=$(ECO2_DRC_FAULTS)/unread_window.txt \
		'FNR == NR && /^#.* grid of / { split(substr($$0, index($$0, " grid of ") + 9), size, " "); \
			columns = size[1]; lines = size[3] } \
		FNR == NR { if (/^[^#]/ && $$1 != "draw") read[$$3 " " $$4] = 1; next } \
		{ print } /^[0-9]/ { width = $$5 / ($$1 + 1); height = $$6 / ($$2 + 1) } \
		END { for (line = 0; line < lines; line++) for (column = 0; column < columns; column++) \
			if (!((column " " line) in read)) { print column, line, sprintf("%.3f", column * width), \
				sprintf("%.3f", line * height), sprintf("%.3f", (column + 1) * width), \
				sprintf("%.3f", (line + 1) * height), 1, 0, 0, "eco2_fault"; print "c" column "l" line > named; exit } }' \
		$(ECO2_DRC_TABLE) $(ECO2_CHANGED_WINDOWS) > $(ECO2_DRC_FAULTS)/unread.tsv
	test -s $(ECO2_DRC_FAULTS)/unread_window.txt
	! $(call eco2_drc_check,$(ECO2_DRC_FAULTS)/unread.tsv) > $(ECO2_DRC_FAULTS)/unread.txt
	grep "^FAIL $$(cat $(ECO2_DRC_FAULTS)/unread_window.txt) read by no draw that passed$$" $(ECO2_DRC_FAULTS)/unread.txt
	changed=$$(grep -c '^[0-9]' $(ECO2_CHANGED_WINDOWS)); \
		grep "^changed windows read: $$changed of $$((changed + 1))$$" $(ECO2_DRC_FAULTS)/unread.txt
	@echo "check_drc_cover failed on the changed window $$(cat $(ECO2_DRC_FAULTS)/unread_window.txt), which no draw read"

endif
