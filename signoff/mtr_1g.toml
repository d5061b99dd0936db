# Release 1.2: the 1 GHz speed grade. Release 1.1's function, synthesized and
# laid out for clk at 1.0 ns and axi_clk at 2.0 ns in release 1.0's outline
# and pins. The grade's limits are locked; the feed points are release 1.0's,
# since the grade keeps its power grid.
include = ["signoff/mtr_1g.limits.toml", "signoff/mtr.sources.toml"]
name = "mtr_1g"
design = "build/1g/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/1g/synth/mtr.v"
def = "build/1g/layout/10_eco.def"
gds = "build/1g/layout/10_eco.gds"

# FROZEN
# The grade drops into release 1.0's place in the chip floorplan: its ports,
# pins, their order and the outline are release 1.0's. Everything inside is
# laid out anew.
[frozen]
start = "build/layout/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into release 1.0's place in the chip floorplan: same outline, ports and pins"

# CUT STACK
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# MODES
# Scan shift runs at 10 ns in every release, since the tester does not change,
# so the shift constraints are release 1.0's.
[[mode]]
name = "func"
sdc = ["constraints/mtr_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_shift.sdc"]

# MEMORIES
# The same run-time copy of the macro's Liberty as for release 1.0; the
# grade's limits give the register files 1.875 mW each.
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
