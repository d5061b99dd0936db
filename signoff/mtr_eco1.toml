# Release 1.1: release 1.0's layout with functional ECO 1 (a request to an
# unconfigured meter is marked red). The limits are release 1.0's, unchanged.
include = ["signoff/mtr.limits.toml", "signoff/mtr.sources.toml"]
name = "mtr_eco1"
design = "build/eco1/design.json"
related_clocks = [["clk", "axi_clk"]]

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "build/eco1/synth/mtr.v"
def = "build/eco1/layout/10_eco.def"
gds = "build/eco1/layout/10_eco.gds"

# FROZEN
# Release 1.0's routed layout is the start. The ECO adds gates and fillers and
# routes again the nets that it touched and those that the router moved.
[frozen]
start = "build/layout/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a placement ECO on the released layout: new cells in free sites, nothing else moved"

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
# The same run-time copy of the macro's Liberty as for release 1.0.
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

# ECO TARGETS
# No cell of release 1.0 moves or goes. Run eco1-trial added 10 cells and
# routed 30 nets again. The bounds leave room for one hold buffer behind each
# new gate, should the ECO stage have to repair, and for the net that each
# such buffer adds and the neighbours that the router may move for it.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO's timing repair may add buffers but resize nothing.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 20   # 10 in run eco1-trial, plus 10

[[goal]]
figure = "nets_rerouted"
max = 60   # 30 in run eco1-trial, plus 30
