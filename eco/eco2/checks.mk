# ECO 2 CHECKS
# The metal-only ECO against release 1.3's routed layout: its spare cells
# against the ECO's spare list, the masks whose shapes differ, and the DRC
# windows that hold changed wiring. Each check is shown failing on a faulty
# input. The ECO's files are not built here, and a missing one fails.
ifdef L4

ECO2_START_DEF ?= $(L4_FINAL).def
ECO2_START_GDS ?= $(L4_FINAL).gds
ECO2_START_LIST ?= $(L4_SPARE_LIST)
ECO2_FINAL ?= $(BUILD)/l4_eco2/layout/10_eco
ECO2_RECORD ?= $(BUILD)/l4_eco2/layout/eco2_spares.tsv
ECO2_BUFFERS ?= $(BUILD)/l4_eco2/layout/eco2_buffers.tsv
ECO2_SPARE_LIST ?= $(BUILD)/l4_eco2/views/mtr_spares.tsv
ECO2_CHECKS ?= $(BUILD)/l4_eco2/checks
ECO2_CHECK_FAULTS ?= $(ECO2_CHECKS)/faults

# Faults that need no routed layout, fit for CI
ECO2_CI_FAULTS := check-eco2-windows-fault

# $(call eco2_need,FILE,HOW): a FAIL line and exit 1 when FILE is missing or empty
eco2_need = test -s $(1) || { echo "FAIL missing input $(1) ($(2))"; exit 1; }

.PHONY: eco2-spare-list check-eco2-spares check-eco2-spares-fault eco2-mask-xor check-eco2-xor-fault \
	eco2-windows check-eco2-windows-fault

# SPARE LIST
# Release 1.3's list with the connections that the edit's record gives, and
# the hold buffers that the route stage found on the edit's register taps.
$(ECO2_SPARE_LIST): FORCE
	@$(call eco2_need,$(ECO2_START_LIST),make l4-views)
	@$(call eco2_need,$(ECO2_RECORD),written by the ECO's edit)
	@$(call eco2_need,$(ECO2_BUFFERS),written by the ECO's route stage)
	@mkdir -p $(@D)
	python3 scripts/eco_spare_list.py --list $(ECO2_START_LIST) --record $(ECO2_RECORD) --buffers $(ECO2_BUFFERS) --out $@

eco2-spare-list: $(ECO2_SPARE_LIST)

# SPARE CELLS
# $(call eco2_spare_check,LIST,DEF)
eco2_spare_check = python3 scripts/check_eco_spares.py --list $(1) --def $(2) --platform $(LAYOUT_PLATFORM)

check-eco2-spares: $(ECO2_SPARE_LIST)
	@$(call eco2_need,$(ECO2_FINAL).def,the ECO's routed DEF)
	@mkdir -p $(ECO2_CHECKS)
	$(call eco2_spare_check,$(ECO2_SPARE_LIST),$(ECO2_FINAL).def) | tee $(ECO2_CHECKS)/spares.txt

# The faults start from a made-up ECO on a text copy of release 1.3's DEF, so
# they need no ECO layout. An INVx2 of lane 0 and a NAND2x1 of the shared area
# go in front of the D pins of the first two flops in the NETS section, with
# their inputs on the nets that fed those pins. ECO2_SPARES_FAULT_FROM=eco
# starts them from the ECO's own list and DEF instead.
ECO2_MADE_UP := $(ECO2_CHECK_FAULTS)/made_up
ECO2_MADE_UP_INVERTER := spare_l0g0_invx2_0
ECO2_MADE_UP_NAND := spare_s0_nand2x1_0
ECO2_SPARES_FAULT_FROM ?= made-up

ifeq ($(ECO2_SPARES_FAULT_FROM),eco)
ECO2_SPARES_FAULT_LIST = $(ECO2_SPARE_LIST)
ECO2_SPARES_FAULT_DEF = $(ECO2_FINAL).def
else
ECO2_SPARES_FAULT_LIST = $(ECO2_MADE_UP)_spares.tsv
ECO2_SPARES_FAULT_DEF = $(ECO2_MADE_UP).def
endif

$(ECO2_MADE_UP)_record.tsv $(ECO2_MADE_UP).def $(ECO2_MADE_UP)_spares.tsv &: FORCE
	@$(call eco2_need,$(ECO2_START_DEF),make l4-layout)
	@$(call eco2_need,$(ECO2_START_LIST),make l4-views)
	@mkdir -p $(ECO2_CHECK_FAULTS)
	awk -v OFS='\t' '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } nets && /^    - / { net = $$2 } \
		nets && found < 2 && !(net in taken) && match($$0, /\( [^ ]*\$$_[A-Z]*DFF[A-Z0-9_]* D \)/) { \
			taken[net] = 1; found++; print net, substr($$0, RSTART + 2, RLENGTH - 6) }' \
		$(ECO2_START_DEF) > $(ECO2_MADE_UP)_flops.tsv
	test $$(wc -l < $(ECO2_MADE_UP)_flops.tsv) -eq 2
	awk -F'\t' -v OFS='\t' 'BEGIN { print "name", "cell", "group", "pin", "net" } \
		FILENAME == ARGV[1] { data[FNR] = $$1; next } \
		$$1 == "$(ECO2_MADE_UP_INVERTER)" { print $$1, $$2, $$7, "A", data[1]; print $$1, $$2, $$7, "Y", "eco2_made_up_1" } \
		$$1 == "$(ECO2_MADE_UP_NAND)" { print $$1, $$2, $$7, "A", data[2]; print $$1, $$2, $$7, "B", data[2]; \
			print $$1, $$2, $$7, "Y", "eco2_made_up_2" }' \
		$(ECO2_MADE_UP)_flops.tsv $(ECO2_START_LIST) > $(ECO2_MADE_UP)_record.tsv
	test $$(wc -l < $(ECO2_MADE_UP)_record.tsv) -eq 6
	awk -F'\t' 'FILENAME == ARGV[1] { flop["eco2_made_up_" FNR] = $$2; cut["( " $$2 " D )"] = 1; next } \
		FILENAME == ARGV[2] { if (FNR > 1 && $$4 == "Y") driver[$$5] = $$1; \
			else if (FNR > 1) { cut["( " $$1 " " $$4 " )"] = 1; joined[$$5] = joined[$$5] " ( " $$1 " " $$4 " )" } next } \
		/^NETS / { split($$0, word, " "); print "NETS " (word[2] + 2) " ;"; nets = 1; next } \
		/^END NETS/ { for (net in driver) print "    - " net " ( " driver[net] " Y ) ( " flop[net] " D ) + USE SIGNAL ;"; \
			nets = 0 } \
		nets { for (text in cut) while ((at = index($$0, text)) > 0) $$0 = substr($$0, 1, at - 2) substr($$0, at + length(text)); \
			if (/^    - /) { split($$0, word, " "); if (word[2] in joined) $$0 = "    - " word[2] joined[word[2]] \
				substr($$0, length(word[2]) + 7) } } 1' \
		$(ECO2_MADE_UP)_flops.tsv $(ECO2_MADE_UP)_record.tsv $(ECO2_START_DEF) > $(ECO2_MADE_UP).def
	python3 scripts/eco_spare_list.py --list $(ECO2_START_LIST) --record $(ECO2_MADE_UP)_record.tsv \
		--out $(ECO2_MADE_UP)_spares.tsv

# The check must pass on the list and DEF that agree, and fail on a copy of
# the DEF with the first used spare's output taken off its net and on one
# with the first unused spare's output joined to a logic net.
check-eco2-spares-fault: $(ECO2_SPARES_FAULT_LIST)
	@$(call eco2_need,$(ECO2_SPARES_FAULT_DEF),the DEF that the list describes)
	@mkdir -p $(ECO2_CHECK_FAULTS)
	$(call eco2_spare_check,$(ECO2_SPARES_FAULT_LIST),$(ECO2_SPARES_FAULT_DEF)) > $(ECO2_CHECK_FAULTS)/agreed.log
	grep "^PASS" $(ECO2_CHECK_FAULTS)/agreed.log
	used=$$(awk -F'\t' '$$1 ~ /^spare_/ && $$NF ~ /(^| )Y=/ { print $$1; exit }' $(ECO2_SPARES_FAULT_LIST)); test -n "$$used"; \
		sed "/^NETS /,/^END NETS/s/ ( $$used Y )//" $(ECO2_SPARES_FAULT_DEF) > $(ECO2_CHECK_FAULTS)/spare_open.def
	! cmp -s $(ECO2_SPARES_FAULT_DEF) $(ECO2_CHECK_FAULTS)/spare_open.def
	! $(call eco2_spare_check,$(ECO2_SPARES_FAULT_LIST),$(ECO2_CHECK_FAULTS)/spare_open.def) > $(ECO2_CHECK_FAULTS)/spare_open.log
	grep "^FAIL every used spare's signal pins on the nets of the list: 1 differ: spare_.*/Y on no net" \
		$(ECO2_CHECK_FAULTS)/spare_open.log
	unused=$$(awk -F'\t' '$$1 ~ /^spare_/ && $$2 !~ /^TIE/ && $$NF == "-" { print $$1; exit }' $(ECO2_SPARES_FAULT_LIST)); \
		test -n "$$unused"; awk -v spare=$$unused '/^NETS/ { nets = 1 } \
		nets && !joined && $$1 == "-" && $$2 !~ /^(spare|eco2)_/ { sub(/- [^ ]+/, "& ( " spare " Y )"); joined = 1 } 1' \
		$(ECO2_SPARES_FAULT_DEF) > $(ECO2_CHECK_FAULTS)/spare_joined.def
	! cmp -s $(ECO2_SPARES_FAULT_DEF) $(ECO2_CHECK_FAULTS)/spare_joined.def
	! $(call eco2_spare_check,$(ECO2_SPARES_FAULT_LIST),$(ECO2_CHECK_FAULTS)/spare_joined.def) > $(ECO2_CHECK_FAULTS)/spare_joined.log
	grep "^FAIL every unused spare output open: 1 joined: spare_" $(ECO2_CHECK_FAULTS)/spare_joined.log
	@echo "check_eco_spares passed on the list and DEF that agree and failed on the open and the joined spare"

# MASKS
# Both GDS files flattened and compared layer by layer, in tiles.
# $(call eco2_xor,START GDS,ECO GDS)
eco2_xor = $(LAYOUT_PYTHON) scripts/gds_layer_xor.py --start $(1) --eco $(2) --top mtr --jobs $(THREADS) \
	--lyp $(LAYOUT_PLATFORM)/KLayout/asap7.lyp --lyt $(GDS_LYT)

eco2-mask-xor:
	@$(call eco2_need,$(ECO2_START_GDS),make l4-layout)
	@$(call eco2_need,$(ECO2_FINAL).gds,the ECO's GDS)
	@mkdir -p $(ECO2_CHECKS)
	$(call eco2_xor,$(ECO2_START_GDS),$(ECO2_FINAL).gds) --table $(ECO2_CHECKS)/mask_xor.tsv | tee $(ECO2_CHECKS)/mask_xor.txt

# The XOR must fail on a copy of release 1.3's GDS with its first standard
# cell instance a site (0.054 um) east, on a copy with its first M5 port label
# renamed, and on the first half of that GDS.
check-eco2-xor-fault:
	@$(call eco2_need,$(ECO2_START_GDS),make l4-layout)
	@mkdir -p $(ECO2_CHECK_FAULTS)
	$(LAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		instance = next(instance for instance in layout.cell("mtr").each_inst() \
			if instance.cell.name.endswith("_ASAP7_75t_L") and not instance.cell.name.startswith(("FILLER", "TAP"))); \
		print(f"moved {instance.cell.name} at {instance.dtrans.disp} by 0.054 um"); \
		instance.transform(db.Trans(db.Vector(round(0.054 / layout.dbu), 0))); layout.write(sys.argv[2])' \
		$(ECO2_START_GDS) $(ECO2_CHECK_FAULTS)/moved_cell.gds
	! $(call eco2_xor,$(ECO2_START_GDS),$(ECO2_CHECK_FAULTS)/moved_cell.gds) > $(ECO2_CHECK_FAULTS)/moved_cell.log
	grep "^FAIL base layer 7/0 (Gate drawing) differs" $(ECO2_CHECK_FAULTS)/moved_cell.log
	$(LAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		shape = next(layout.cell("mtr").shapes(layout.find_layer(50, 2)).each(db.Shapes.STexts)); \
		print(f"renamed M5 label {shape.text_string} at {shape.text_dpos} to eco2_renamed", file=sys.stderr); \
		print(shape.text_string); shape.text_string = "eco2_renamed"; layout.write(sys.argv[2])' \
		$(ECO2_START_GDS) $(ECO2_CHECK_FAULTS)/renamed_label.gds > $(ECO2_CHECK_FAULTS)/renamed_label.txt
	! $(call eco2_xor,$(ECO2_START_GDS),$(ECO2_CHECK_FAULTS)/renamed_label.gds) > $(ECO2_CHECK_FAULTS)/renamed_label.log
	grep -F "FAIL label $$(cat $(ECO2_CHECK_FAULTS)/renamed_label.txt) at " $(ECO2_CHECK_FAULTS)/renamed_label.log \
		| grep " on 50/2 (M5 label), 1 only in the start$$"
	grep "^FAIL label eco2_renamed at .* on 50/2 (M5 label), 1 only in the ECO$$" $(ECO2_CHECK_FAULTS)/renamed_label.log
	head -c $$(( $$(stat -c %s $(ECO2_START_GDS)) / 2 )) $(ECO2_START_GDS) > $(ECO2_CHECK_FAULTS)/half.gds
	! $(call eco2_xor,$(ECO2_START_GDS),$(ECO2_CHECK_FAULTS)/half.gds) > $(ECO2_CHECK_FAULTS)/half.log
	grep "^FAIL $(ECO2_CHECK_FAULTS)/half.gds is not a whole GDS file" $(ECO2_CHECK_FAULTS)/half.log
	@echo "gds_layer_xor failed on the moved cell, the renamed M5 label and the truncated GDS"

# DRC WINDOWS
# The windows of sign-off's grid that hold wiring the ECO changed, with the
# nets rerouted and the layers of the changed segments.
eco2-windows:
	@$(call eco2_need,$(ECO2_START_DEF),make l4-layout)
	@$(call eco2_need,$(ECO2_FINAL).def,the ECO's routed DEF)
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/changed_windows.py --start $(ECO2_START_DEF) --eco $(ECO2_FINAL).def \
		--table $(ECO2_CHECKS)/windows.tsv | tee $(ECO2_CHECKS)/windows.txt

# On a one-net DEF that the target writes, on the derivative's die: no window
# against itself, the two windows on either side of x = 19.241 um once its M2
# wire runs a site further east, and a failure on a copy without its NETS
# section and on a file that is not text. Needs no routed layout.
ECO2_SMALL_DEF := $(ECO2_CHECK_FAULTS)/one_net.def

check-eco2-windows-fault:
	@mkdir -p $(ECO2_CHECK_FAULTS)
	printf '%s\n' 'VERSION 5.8 ;' 'DESIGN mtr ;' 'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( 125064 85320 ) ;' \
		'NETS 1 ;' '    - wire ( driver Y ) ( load A ) + USE SIGNAL' '      + ROUTED M2 ( 18549 2547 ) ( 19467 * )' \
		'      NEW M2 ( 19467 2547 ) VIA23 ;' 'END NETS' 'END DESIGN' > $(ECO2_SMALL_DEF)
	python3 scripts/changed_windows.py --start $(ECO2_SMALL_DEF) --eco $(ECO2_SMALL_DEF) \
		--table $(ECO2_CHECK_FAULTS)/same.tsv > $(ECO2_CHECK_FAULTS)/same.log
	grep "^windows with changed wiring: 0 of 117" $(ECO2_CHECK_FAULTS)/same.log
	sed 's/( 19467 \* )/( 19521 * )/' $(ECO2_SMALL_DEF) > $(ECO2_CHECK_FAULTS)/longer_wire.def
	! cmp -s $(ECO2_SMALL_DEF) $(ECO2_CHECK_FAULTS)/longer_wire.def
	python3 scripts/changed_windows.py --start $(ECO2_SMALL_DEF) --eco $(ECO2_CHECK_FAULTS)/longer_wire.def \
		--table $(ECO2_CHECK_FAULTS)/longer_wire.tsv > $(ECO2_CHECK_FAULTS)/longer_wire.log
	grep "^windows with changed wiring: 2 of 117: c1l0 c2l0$$" $(ECO2_CHECK_FAULTS)/longer_wire.log
	grep "^layers with changed segments: M2 2$$" $(ECO2_CHECK_FAULTS)/longer_wire.log
	sed '/^NETS /,/^END NETS/d' $(ECO2_SMALL_DEF) > $(ECO2_CHECK_FAULTS)/no_nets.def
	! python3 scripts/changed_windows.py --start $(ECO2_SMALL_DEF) --eco $(ECO2_CHECK_FAULTS)/no_nets.def \
		--table $(ECO2_CHECK_FAULTS)/no_nets.tsv > $(ECO2_CHECK_FAULTS)/no_nets.log
	grep "^FAIL $(ECO2_CHECK_FAULTS)/no_nets.def has no NETS section" $(ECO2_CHECK_FAULTS)/no_nets.log
	printf '\200\201\202\n' > $(ECO2_CHECK_FAULTS)/not_text.def
	! python3 scripts/changed_windows.py --start $(ECO2_CHECK_FAULTS)/not_text.def --eco $(ECO2_SMALL_DEF) \
		--table $(ECO2_CHECK_FAULTS)/not_text.tsv > $(ECO2_CHECK_FAULTS)/not_text.log
	grep "^FAIL $(ECO2_CHECK_FAULTS)/not_text.def cannot be read" $(ECO2_CHECK_FAULTS)/not_text.log
	@echo "changed_windows found the longer wire and failed on the DEF without nets and on the file that is not text"

endif
