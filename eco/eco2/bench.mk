# UNIT BENCHES
# They run in the patched copy, from its own sources, as ECO 1's do. The
# copy's make reads the file list from a design.json in the copy, so the
# ECO's own description goes there first.
.PHONY: eco2-unit

$(ECO2_SRC)/design.json: $(ECO2_DESIGN) $(ECO2)/design.json
	cp $(ECO2)/design.json $@

eco2-unit: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -I $(CURDIR) -f $(CURDIR)/Makefile unit BUILD=$(CURDIR)/$(ECO2_DIR)

# BENCH FAULT
# The exempt test must pass on ECO 2's patched copy and fail on a copy with
# every ECO 2 patch but the RTL's, that is on release 1.3's RTL, where an
# exempt request to a color-aware or unconfigured meter comes back red. The
# simulator may end a failing run with either exit status, so the log decides.
ECO2_FAULT_DIR := $(ECO2_DIR)/bench_fault
ECO2_FAULT_SRC := $(ECO2_FAULT_DIR)/src
ECO2_FAULT_PATCHES := $(filter-out $(ECO2)/rtl.patch,$(ECO2_PATCHES))

# $(call eco2_bench_files,COPY): the bench's sources in a patched copy
eco2_bench_files = $(addprefix $(1)/,$(RTL_FILES) macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
	model/mtr_model.sv tb/mtr_tb.sv)

.PHONY: check-eco2-bench-fault

check-eco2-bench-fault: $(ECO2_DESIGN)
	rm -rf $(ECO2_FAULT_DIR)
	mkdir -p $(ECO2_FAULT_SRC)
	cp -r $(L4_COPIED) $(ECO2_FAULT_SRC)/
	for patch in $(ECO2_FAULT_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO2_FAULT_SRC) < $$patch || exit 1; \
	done
	! find $(ECO2_FAULT_SRC) -name '*.rej' | grep .
	! cmp -s $(ECO2_SRC)/rtl/mtr_lane.sv $(ECO2_FAULT_SRC)/rtl/mtr_lane.sv
	$(call sim_unit,mtr_tb,,1,$(call eco2_bench_files,$(ECO2_SRC))) +test=exempt \
		> $(ECO2_FAULT_DIR)/eco2.log 2> $(ECO2_FAULT_DIR)/eco2.err
	grep -qx "BENCH PASS" $(ECO2_FAULT_DIR)/eco2.log
	! grep -q "^ERROR\|BENCH FAIL" $(ECO2_FAULT_DIR)/eco2.log
	$(call sim_unit,mtr_tb,,1,$(call eco2_bench_files,$(ECO2_FAULT_SRC))) +test=exempt \
		> $(ECO2_FAULT_DIR)/release_1.3.log 2> $(ECO2_FAULT_DIR)/release_1.3.err || true
	! grep -q "BENCH PASS" $(ECO2_FAULT_DIR)/release_1.3.log
	grep -q "^BENCH FAIL: [0-9]* errors in exempt$$" $(ECO2_FAULT_DIR)/release_1.3.log
	grep -m 1 "result red (2) for .* color 3, exempt.* (exempt codes), expected green" \
		$(ECO2_FAULT_DIR)/release_1.3.log
	@echo "the exempt test passed on ECO 2's RTL and failed on release 1.3's"
