# SYNTHESIS
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_VT ?= LVT
synth_version = $(SYNTH) --version
synth_run = $(call synth_run_in,$(SYNTH_DIR),$(RTL_FILES))

# $(call synth_run_in,FOLDER,RTL FILES): synthesis of other sources, such as a patched copy
synth_run_in = $(call synth_run_with,$(1),$(2),$(FUNC_SDC),$(SYNTH_EFFORT))

# $(call synth_run_with,FOLDER,RTL FILES,CONSTRAINTS,EFFORT): the same script with another
# level's constraints and effort, such as a speed grade's
synth_run_with = $(SYNTH) tools/synth.tcl out $(1) lanes $(NUM_LANES) threads $(THREADS) \
	platform $(STACK_DIR) sdc $(3) vt "$(SYNTH_VT)" effort $(4) rtl "$(2)"

# PLACE AND ROUTE SHELL
# It takes OpenROAD's command line and Tcl, so the flow's scripts run in either shell.
PNR := laypnr
pnr_version = $(PNR) -version
pnr_run = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Warnings of the shell's SPEF read: one line for each output pin on no net, and
# one line a session for inputs on no net, with their count and the first pin
pnr_open_output_warning := ^\[WARNING STA-0106\]
pnr_open_inputs_warning := ^\[WARNING STA-9701\] ([0-9]+) instance\(s\) have an input on no net, first (\S+)\.$$

# SIMULATOR
SIM := poppy
sim_version = $(SIM) --version
sim_run = $(SIM) sim

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_WALL_S ?= 1800
equiv_version = $(EQUIV) --version
equiv_run = $(call equiv_run_on,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR),$(RTL_FILES))

# $(call equiv_run_on,NETLIST,SYNTHESIS STAGES,WORK FOLDER,RTL FILES[,SYNTHESIZED NETLIST]): with the
# fifth argument the netlist is proved against that synthesis of the RTL, and the synthesis against the RTL
equiv_run_on = python3 tools/eqcheck.py --synth $(SYNTH) --equiv $(EQUIV) --netlist $(1) $(if $(5),--via $(5)) \
	--stages $(2) --platform $(STACK_DIR) --work $(3) --lanes $(NUM_LANES) \
	--vt "$(SYNTH_VT)" --threads $(THREADS) --wall $(EQUIV_WALL_S) $(4)

# Lines of the equivalence wrapper's log: the reference proved against the RTL, and a
# netlist that failed against the reference
equiv_reference_passed := ^eqcheck job rtl_via: PASS
equiv_netlist_failed := ^eqcheck job: FAIL, eqcheck via_netlist exit 1 (1 not equivalent

# $(call sim_unit,TOP,PARAMETERS,SEED,FILES): compiles and runs a unit bench,
# exit 1 on an error or a failed assertion
sim_unit = $(SIM) sim --top $(1) $(foreach parameter,$(2),-G$(parameter)) --seed $(3) +seed=$(3) $(4)

# Every tool that the flow names must be on the path.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# $(call sim_gate,TOP,SEED,FILES): runs a bench on a netlist with the cell models and no
# specify blocks, exit 1 on an error or a failed assertion
sim_gate = $(SIM) sim --top $(1) -nospecify --timescale 1ns/1ps --threads $(THREADS) \
	--build-threads $(THREADS) --seed $(2) $(3)
