# RELEASE 1.4: METAL-ONLY ECO 2 ON THE DERIVATIVE (mtr_l4_eco2)
# A request with input color 3 is exempt: green, and it takes no tokens. The
# change is a patch after ECO 1's and the derivative's, applied to a copy in
# build/l4_eco2, and an edit of release 1.3's routed database that uses its
# spare cells alone.
ifdef L4

ECO2 := eco/eco2
ECO2_DIR := $(BUILD)/l4_eco2
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(L4_PATCHES) $(ECO2)/rtl.patch $(ECO2)/bench.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_CONFIG := signoff/mtr_l4_eco2.toml
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/mtr.v

.PHONY: eco2-src eco2-bench eco2-synth

# PATCHED COPY
$(ECO2_STAMPS)/src.sha: FORCE
	$(call stamp,sha256sum $(ECO2_PATCHES) $(ECO2)/design.json scripts/relocate_design.py; \
		find $(L4_COPIED) -type f -print0 | sort -z | xargs -0 sha256sum)

$(ECO2_DESIGN): $(ECO2_STAMPS)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(L4_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	! find $(ECO2_SRC) -name '*.rej' | grep .
	python3 scripts/relocate_design.py $(ECO2)/design.json --root $(ECO2_SRC) --out $@

eco2-src: $(ECO2_DESIGN)

# BENCH
# Lock, description, bench, coverage and mutants on the patched RTL.
eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco2-bench -j $(THREADS)

# SYNTHESIS
# The patched RTL through the frozen script, as the reference of the
# equivalence checks.
$(ECO2_STAMPS)/synth.sha: $(ECO2_DESIGN) $(STACK_TECH_LEF) FORCE
	$(call stamp,sha256sum $(ECO2_STAMPS)/src.sha $(FUNC_SDC) tools/synth.tcl $(STAMP_DIR)/stack.sha; \
		echo lanes $(L4_LANES) vt $(SYNTH_VT) effort $(SYNTH_EFFORT); $(synth_version))

$(ECO2_SYNTH): NUM_LANES := $(L4_LANES)
$(ECO2_SYNTH): $(ECO2_STAMPS)/synth.sha
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(call synth_run_in,$(ECO2_SYNTH_DIR),$(ECO2_RTL)) 2>&1 | tee $(ECO2_SYNTH_DIR)/synth.log
	test -s $@
	cat $(ECO2_SYNTH_DIR)/counts.txt

eco2-synth: $(ECO2_SYNTH)

include $(ECO2)/bench.mk

endif
