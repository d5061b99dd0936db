# Release 1.4: release 1.3's layout with metal-only ECO 2 (a request with
# input color 3 is exempt), made from its spare cells. The limits and feed
# points are the derivative's, unchanged.
include = ["signoff/mtr_l4.limits.toml", "signoff/mtr_l4.sources.toml"]
name = "mtr_l4_eco2"
design = "build/l4_eco2/design.json"
related_clocks = [["clk", "axi_clk"]]

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "build/l4_eco2/synth/mtr.v"
def = "build/l4_eco2/layout/10_eco.def"
gds = "build/l4_eco2/layout/10_eco.gds"

# FROZEN
# Release 1.3's routed layout is the start. The edit joins spare cells that
# stand in it already and routes the nets that it touched on M2 to M4 again,
# so the cells, the fill and the top layer keep their shapes.
[frozen]
start = "build/l4/layout/10_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "V6"]
reason = "a metal-only ECO on the released layout: spare cells joined, nothing placed, moved or resized"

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

[power]
workload = "test=workload"

# ECO TARGETS
# No cell is added, removed, moved or resized. Run eco2-trial routed 57 nets
# again: the 56 that the edit touched and one neighbour. The bound leaves a
# fifth more for the neighbours that a new route of the same nets may move.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70   # 57 in run eco2-trial, plus 13
