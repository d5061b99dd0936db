# GATE-LEVEL CHECKS
# They take the routed netlist unless GATE_NETLIST names another.
GATE_NETLIST ?= build/layout/10_eco.v
SCAN_REPORT ?= build/layout/reports/5_scan_stitch.txt
GATE_DIR := $(BUILD)/gate_sim
GATE_CELLS := $(GATE_DIR)/cells/asap7_cells.v
GATE_FILES = $(GATE_CELLS) macros/fakeregfile_128x64.sv
CELL_MODEL_DIR := $(KIT_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(CELL_MODEL_DIR)/empty.v
CELL_SEQ_MODELS := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The scan fault moves the scan input of this flop, the reset fault ties its data input low.
SCAN_FAULT_FLOP ?= axi_reset$$_DFF_P_
RESET_FAULT_FLOP ?= axi_reset$$_DFF_P_

.PHONY: scan-shift scan-shift-fault reset-x reset-x-fault vt-share vt-share-fault

# CELL MODELS
# The kit models its RVT cells only, so every flavour gets a renamed copy. Flops and latches get
# 20 ps from clock to output: the clock trees have no delay here, and a flop a few buffers further
# down a tree would otherwise take the new value of the flop before it at the same edge.
$(GATE_CELLS): $(CELL_MODELS) $(CELL_SEQ_MODELS) tests/tests.mk
	@mkdir -p $(@D)
	for flavour in L R SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS); \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
			-e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' $(CELL_SEQ_MODELS); \
	done > $@.new
	! grep -q '^\s*buf (QN\?, int_fwire' $@.new
	mv $@.new $@

# SCAN SHIFT
# Every chain must shift at the length that the stitch reported, with the clocks together and
# with axi_clk 3 ns to either side of clk.
scan-shift: $(GATE_NETLIST) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/scan
	python3 tests/scan/chain_lengths.py --report $(SCAN_REPORT) --netlist $(GATE_NETLIST) \
		--out $(GATE_DIR)/scan/lengths.f
	$(call sim_gate,scan_shift_tb,1,$(GATE_FILES) $(GATE_NETLIST) tests/scan/scan_shift_tb.sv \
		$$(cat $(GATE_DIR)/scan/lengths.f)) > $(GATE_DIR)/scan/shift.log || { tail -20 $(GATE_DIR)/scan/shift.log; exit 1; }
	grep "^chain\|passed" $(GATE_DIR)/scan/shift.log
	grep -q "^PASS scan shift" $(GATE_DIR)/scan/shift.log

# The bench must fail on a copy of the netlist with one scan input moved to another chain's.
scan-shift-fault: $(GATE_NETLIST) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/scan
	python3 tests/scan/chain_lengths.py --report $(SCAN_REPORT) --netlist $(GATE_NETLIST) \
		--out $(GATE_DIR)/scan/lengths.f
	python3 tests/scan/rewire.py $(GATE_NETLIST) $(GATE_DIR)/scan/broken.v --instance '$(SCAN_FAULT_FLOP)' \
		--pin SI --net 'scan_in[0]'
	! $(call sim_gate,scan_shift_tb,1,$(GATE_FILES) $(GATE_DIR)/scan/broken.v tests/scan/scan_shift_tb.sv \
		$$(cat $(GATE_DIR)/scan/lengths.f)) > $(GATE_DIR)/scan/broken.log
	grep "^FAIL" $(GATE_DIR)/scan/broken.log
	grep -q "^FAIL chain [0-7], clocks together: " $(GATE_DIR)/scan/broken.log
	@echo "scan shift failed on the broken chain"

# RESET
# From power-up X, both resets, idle cycles, AXI transfers and a few requests must leave no
# control output unknown.
reset-x: $(GATE_NETLIST) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/reset
	$(call sim_gate,reset_x_tb,1,$(GATE_FILES) $(GATE_NETLIST) tests/reset/reset_x_tb.sv) \
		> $(GATE_DIR)/reset/reset.log || { tail -25 $(GATE_DIR)/reset/reset.log; exit 1; }
	grep "passed\|^PASS" $(GATE_DIR)/reset/reset.log
	grep -q "^PASS reset" $(GATE_DIR)/reset/reset.log

# The bench must fail on a copy of the netlist whose AXI reset register never sees the reset.
reset-x-fault: $(GATE_NETLIST) $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/reset
	python3 tests/scan/rewire.py $(GATE_NETLIST) $(GATE_DIR)/reset/unreset.v --instance '$(RESET_FAULT_FLOP)' \
		--pin D --net "1'b0"
	! $(call sim_gate,reset_x_tb,1,$(GATE_FILES) $(GATE_DIR)/reset/unreset.v tests/reset/reset_x_tb.sv) \
		> $(GATE_DIR)/reset/unreset.log
	grep "passed" $(GATE_DIR)/reset/unreset.log
	grep -q "^FAIL .*: s_axi_bvalid is x" $(GATE_DIR)/reset/unreset.log
	@echo "the reset check failed on the unreset AXI slave"

# THRESHOLD VOLTAGES
VT_DIR := $(BUILD)/vt_share

vt-share: $(GATE_NETLIST)
	python3 scripts/check_vt_share.py $(GATE_NETLIST)

# $(call vt_sample,SLVT,LVT,FILE): a netlist of that many inverters of each flavour
vt_sample = { echo "module sample (a, y);"; echo " input a;"; echo " output y;"; \
	for cell in $$(seq $(1)); do echo " INVx1_ASAP7_75t_SL slvt_$$cell (.A(a), .Y(y));"; done; \
	for cell in $$(seq $(2)); do echo " INVx1_ASAP7_75t_L lvt_$$cell (.A(a), .Y(y));"; done; \
	echo " TAPCELL_ASAP7_75t_L tap ();"; echo "endmodule"; } > $(3)

# The check must pass at 32 SLVT cells in 100, and fail at 33, on a line it cannot read and
# on a missing netlist.
vt-share-fault:
	@mkdir -p $(VT_DIR)
	$(call vt_sample,32,68,$(VT_DIR)/at_limit.v)
	python3 scripts/check_vt_share.py $(VT_DIR)/at_limit.v > $(VT_DIR)/at_limit.log
	grep -q "^PASS SLVT share 32.0% is within 32%" $(VT_DIR)/at_limit.log
	$(call vt_sample,33,67,$(VT_DIR)/above_limit.v)
	! python3 scripts/check_vt_share.py $(VT_DIR)/above_limit.v > $(VT_DIR)/above_limit.log
	grep -q "^FAIL SLVT share 33.0% is above 32%" $(VT_DIR)/above_limit.log
	sed '3a\ this line is no verilog;' $(VT_DIR)/at_limit.v > $(VT_DIR)/unreadable.v
	! python3 scripts/check_vt_share.py $(VT_DIR)/unreadable.v > $(VT_DIR)/unreadable.log
	grep -q "^FAIL .*line 4: " $(VT_DIR)/unreadable.log
	rm -f $(VT_DIR)/missing.v
	! python3 scripts/check_vt_share.py $(VT_DIR)/missing.v > $(VT_DIR)/missing.log
	grep -q "^FAIL .*No such file" $(VT_DIR)/missing.log
	@echo "the SLVT check failed above the limit, on an unreadable line and on a missing netlist"
