# Release 1.3: the four-lane derivative. Release 1.1's function with four
# lanes and eight register files at release 1.0's clocks, in an outline of its
# own. Its feed points come from the same assumed bump map on its own die.
include = ["signoff/mtr_l4.limits.toml", "signoff/mtr_l4.sources.toml"]
name = "mtr_l4"
design = "build/l4/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/l4/synth/mtr.v"
def = "build/l4/layout/10_eco.def"
gds = "build/l4/layout/10_eco.gds"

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
# The same run-time copy of the macro's Liberty as for release 1.0, without
# its power groups, so that the limits' 1.5 mW per register file stands alone.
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

[power]
workload = "test=workload"
