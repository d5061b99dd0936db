include = ["signoff/mtr.limits.toml", "signoff/mtr.sources.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/mtr.v"
def = "build/layout/10_eco.def"
gds = "build/layout/10_eco.gds"

# CUT STACK
# The derived platform has no layer above M7; its cells are the kit's.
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
# The kit's Liberty for this macro is typical only and carries about 4.3 mW of clock-pin
# energy at 800 MHz. Sign-off reads a run-time copy without the power groups, so that
# the specification's 1.5 mW per macro stands alone and the typical-view derate applies.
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
