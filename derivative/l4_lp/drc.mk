# DRC WINDOWS OF RELEASE 1.5
# Sign-off's DRC deck reads 36 of the derivative's 117 windows in a draw set
# by a seed. As on release 1.3's layout (run l4-drc-cover), the draws of these
# seeds are run on the release's final layout, each alone in a folder of its
# own, and the windows that each read, with sign-off's own draw, are found
# from the window files it leaves. The markers of every draw are then counted
# by window and rule, and a marker in a judged rule fails the cover.
LP_DRC_SEEDS ?= $(shell seq 3 65)
LP_DRC_NAME := lp-drc$(if $(LP_TRIAL),-$(LP_TRIAL))
LP_DRC_FOLDERS := $(foreach seed,$(LP_DRC_SEEDS),$(BUILD)/signoff/$(LP_DRC_NAME)-seed$(seed))
LP_DRC_DRAWS := $(addsuffix /report.json,$(LP_DRC_FOLDERS))
LP_DRC_SIGNOFF := $(BUILD)/signoff/mtr_l4_lp$(if $(LP_TRIAL),-$(LP_TRIAL))
LP_DRC_COVER := $(LP_LAYOUT_DIR)/drc_cover
LP_DRC_TABLE := $(LP_DRC_COVER)/windows.tsv

# Draws that run side by side in lp-drc-cover, each on THREADS cores
LP_DRC_SIDE ?= 2

.PHONY: lp-drc-draws lp-drc-cover check-lp-drc-cover-fault

# DRAWS
# The configuration's own layout folder is the release's, so -D layout only
# matters for a trial, but it keeps each draw on LP_LAYOUT whatever that is.
# A draw that fails ends with exit status 1 and keeps its report, so that the
# cover can name its markers. Any other status drops the report.
$(BUILD)/signoff/$(LP_DRC_NAME)-seed%/report.json: $(LP_FINAL).gds $(LP_FINAL).def
	@mkdir -p $(LP_DRC_COVER)/logs
	signoff run $(LP_CONFIG) -D layout=$(LP_LAYOUT) --only drc --seed $* --out $(BUILD)/signoff/$(LP_DRC_NAME)-seed$* \
		-j $(THREADS) > $(LP_DRC_COVER)/logs/seed$*.log 2>&1 || test $$? -eq 1
	@grep "^SIGNOFF\|^FAIL" $(LP_DRC_COVER)/logs/seed$*.log | sed 's/^/seed $*: /'
	@test -s $@

lp-drc-draws: $(LP_DRC_DRAWS)

# COVER
# Sign-off's own draw is that of the release's whole sign-off. Every draw's
# report.json records the sha256 of the GDS and DEF that it read, and the
# marker reading compares them with the release's files, so a draw of an
# earlier layout fails however new its folder is.
lp_drc_arguments = --draw signoff $(LP_DRC_SIGNOFF)/drc \
	$(foreach seed,$(LP_DRC_SEEDS),--draw seed$(seed) $(BUILD)/signoff/$(LP_DRC_NAME)-seed$(seed)/drc)

# The window finder and the marker reading both run and print before either
# fails the target, so that a failed draw's markers are listed with its windows.
lp-drc-cover:
	$(MAKE) --no-print-directory -j $(LP_DRC_SIDE) lp-drc-draws
	@mkdir -p $(LP_DRC_COVER)
	@test -s $(LP_DRC_SIGNOFF)/report.json && test -s $(LP_DRC_SIGNOFF)/drc/violations.txt || \
		{ echo "FAIL no sign-off draw of $(LP_LAYOUT) in $(LP_DRC_SIGNOFF): make signoff-lp first"; exit 1; }
	rm -f $(LP_DRC_TABLE) $(LP_DRC_COVER)/markers.tsv
	status=0; \
	$(LAYOUT_PYTHON) scripts/drc_windows.py --jobs $(THREADS) --gds $(LP_FINAL).gds --def $(LP_FINAL).def \
		$(lp_drc_arguments) --table $(LP_DRC_TABLE) > $(LP_DRC_COVER)/cover.txt || status=1; \
	cat $(LP_DRC_COVER)/cover.txt; \
	$(LAYOUT_PYTHON) scripts/lp_drc_markers.py --table $(LP_DRC_TABLE) --gds $(LP_FINAL).gds --def $(LP_FINAL).def \
		$(lp_drc_arguments) --out $(LP_DRC_COVER)/markers.tsv > $(LP_DRC_COVER)/markers.txt || status=1; \
	cat $(LP_DRC_COVER)/markers.txt; \
	exit $$status

# FAULTS
# The cover must fail when sign-off's own draw holds a marker in a judged
# rule. The faulty draw is a copy of seed 3's with one M2.S.1 marker in the
# middle of its first window and the report that sign-off writes for it.
# The marker reading must also fail on a copy that read release 1.4's GDS,
# on one whose report leaves a marker unaccounted for, and on one without a
# report.
LP_DRC_FAULTS := $(LP_DRC_COVER)/faults
LP_DRC_FAULT_SEED := $(BUILD)/signoff/$(LP_DRC_NAME)-seed3

# $(call lp_drc_fault_copy,NAME,PYTHON EDIT,VALUE): seed 3's draw, its report edited with
# the marker's box and VALUE at hand
define lp_drc_fault_copy
	rm -rf $(LP_DRC_FAULTS)/$(1) && mkdir -p $(LP_DRC_FAULTS)/$(1)/drc
	ln -s $(CURDIR)/$(LP_DRC_FAULT_SEED)/drc/window*.gds $(LP_DRC_FAULTS)/$(1)/drc/
	cp $(LP_DRC_FAULT_SEED)/drc/violations.txt $(LP_DRC_FAULTS)/$(1)/drc/
	cp $(LP_DRC_FAULT_SEED)/report.json $(LP_DRC_FAULTS)/$(1)/
	python3 -c 'import json, os, sys; folder, box, value = sys.argv[1:]; path = folder + "/report.json"; \
		report = json.load(open(path)); check = report["checks"]["drc"]; $(2); \
		json.dump(report, open(path, "w"), indent=1)' $(LP_DRC_FAULTS)/$(1) "$$(cat $(LP_DRC_FAULTS)/box.txt)" "$(3)"
endef

lp_drc_add_marker = open(folder + "/drc/violations.txt", "a").write("M2.S.1 " + box + "\n")
lp_drc_judge_marker = check["status"] = "fail"; check["figures"]["drc_violations"]["value"] = 1; \
	check["items"].append(dict(name="rule/M2.S.1", status="fail", text="1 marker; stock blocks have none"))
lp_drc_earlier_gds = report["inputs"] = {key: value if os.path.realpath(key) != os.path.realpath("$(LP_FINAL).gds") \
	else sys.argv[3] for key, value in report["inputs"].items()}

check-lp-drc-cover-fault: $(LP_DRC_FAULT_SEED)/report.json
	@test -s $(LP_DRC_TABLE) || { echo "FAIL no window table $(LP_DRC_TABLE): make lp-drc-cover first"; exit 1; }
	@mkdir -p $(LP_DRC_FAULTS)
	awk -F'\t' '$$1 == "seed3" && $$2 == "window0.gds" { print $$3, $$4 }' $(LP_DRC_TABLE) > $(LP_DRC_FAULTS)/window.txt
	test -s $(LP_DRC_FAULTS)/window.txt
	$(LAYOUT_PYTHON) -c 'import sys, math, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		box = layout.cell(sys.argv[2]).dbbox(); column, line = map(int, open(sys.argv[3]).read().split()); \
		columns, lines = math.ceil(box.width() / 10 - 1e-9), math.ceil(box.height() / 10 - 1e-9); \
		x = box.left + (column + 0.5) * box.width() / columns; y = box.bottom + (line + 0.5) * box.height() / lines; \
		print(f"{x:.3f} {y:.3f} {x + 0.024:.3f} {y + 0.018:.3f}")' \
		$(LP_FINAL).gds mtr $(LP_DRC_FAULTS)/window.txt > $(LP_DRC_FAULTS)/box.txt
	$(call lp_drc_fault_copy,judged,$(lp_drc_add_marker); $(lp_drc_judge_marker))
	$(call lp_drc_fault_copy,earlier,$(lp_drc_earlier_gds),$$(sha256sum $(ECO2_FINAL).gds | cut -c1-64))
	$(call lp_drc_fault_copy,unaccounted,$(lp_drc_add_marker))
	$(call lp_drc_fault_copy,unreported,pass)
	rm $(LP_DRC_FAULTS)/unreported/report.json

	! $(MAKE) --no-print-directory lp-drc-cover LP_DRC_SEEDS=3 LP_DRC_SIGNOFF=$(LP_DRC_FAULTS)/judged \
		LP_DRC_COVER=$(LP_DRC_FAULTS)/cover > $(LP_DRC_FAULTS)/judged.txt 2>&1
	window=c$$(tr ' ' l < $(LP_DRC_FAULTS)/window.txt); \
		grep "^FAIL draw signoff: $$window holds a marker in judged rule M2.S.1 at x " $(LP_DRC_FAULTS)/judged.txt
	grep "^FAIL draw signoff: drc fail" $(LP_DRC_FAULTS)/judged.txt
	grep "^draw seed3: 36 windows; judged rules 0 markers; " $(LP_DRC_FAULTS)/judged.txt

	awk -F'\t' -v OFS='\t' '/^#|^draw\t/ { print; next } $$1 == "seed3" { \
		$$1 = "earlier"; print; $$1 = "unaccounted"; print; $$1 = "unreported"; print }' \
		$(LP_DRC_TABLE) > $(LP_DRC_FAULTS)/windows.tsv
	! $(LAYOUT_PYTHON) scripts/lp_drc_markers.py --table $(LP_DRC_FAULTS)/windows.tsv --gds $(LP_FINAL).gds \
		--def $(LP_FINAL).def $(foreach fault,earlier unaccounted unreported,--draw $(fault) $(LP_DRC_FAULTS)/$(fault)/drc) \
		> $(LP_DRC_FAULTS)/markers.txt
	grep "^FAIL draw earlier: read another GDS (sha256 " $(LP_DRC_FAULTS)/markers.txt
	grep "^FAIL draw unaccounted: violations.txt holds [0-9,]* markers in rules not judged, the report counts " \
		$(LP_DRC_FAULTS)/markers.txt
	grep "^FAIL draw unreported: .*report.json unread (FileNotFoundError" $(LP_DRC_FAULTS)/markers.txt
	@echo "the cover failed on a judged marker in sign-off's draw, and the marker reading on a draw of release 1.4's GDS," \
		"on a marker that the report leaves out and on a draw without a report"
