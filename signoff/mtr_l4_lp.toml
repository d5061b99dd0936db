# Release 1.5: the four-lane derivative with release 1.4's function, laid out
# again for power in release 1.3's outline, pins, grid and clock insertion.
# The limits are the release's locked ones, with the power's workload and
# corner; the feed points are the derivative's, on the same grid.
include = ["signoff/mtr_l4_lp.limits.toml", "signoff/mtr_l4.sources.toml"]
name = "mtr_l4_lp"
design = "build/l4_lp/design.json"
related_clocks = [["clk", "axi_clk"]]

# A trial's layout is signed off with -D layout=build/l4_lp/trial/NAME/layout.
[vars]
layout = "build/l4_lp/layout"

[files]
synth = "build/l4_lp/synth/mtr.v"
def = "$layout/10_eco.def"
gds = "$layout/10_eco.gds"

# FROZEN
# The chip places the release where release 1.4 stands, so its ports, pins,
# their order and the outline are release 1.4's.
[frozen]
start = "build/l4_eco2/layout/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.4 in the chip: a new layout in the same outline, with the same pins in the same places"

# CUT STACK
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_shift.sdc"]

# MEMORIES
# The derivative's run-time copy of the macro's Liberty.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macro/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and axi_clk trees"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the register map is word-aligned and ignores address bits 1:0, and the slave ignores the protection type"
