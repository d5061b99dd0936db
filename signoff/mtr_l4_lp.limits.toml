kind = "block"
kit = "asap7"
# Twice the four-lane plan of about 20,000 logic cells
cells = 40000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5
# The bench's sustained run at the typical corner, as for releases 1.3 and 1.4
workload = "test=workload"
corner = "TT"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "timebase*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# OUTLINE, FIXED AFTER THE FIRST FULL PASS
# 125.064 x 85.320 um, 52% utilization at the four-lane synthesis
[[goal]]
figure = "die_area_um2"
min = 10660
max = 10671

# HOLD LEFT TO THE TOP, AS RELEASES 1.3 AND 1.4 LEAVE IT IN SIGN-OFF
[[goal]]
figure = "hold_slack_ns"
min = 0.011

# POWER, SET FROM THE FIRST FULL PASS (19.965 mW at the workload at TT,
# against release 1.4's 21.248 mW)
[[goal]]
figure = "power_mw"
max = 20.0

# CLOCK INSERTION, RELEASE 1.4'S 0.1868 NS WITHIN 5 PS, FOR THE CHIP'S
# BALANCED TREE
[[goal]]
figure = "clock_latency_ns"
min = 0.182
max = 0.192

# THE WHOLE WORKLOAD RUN, RELEASE 1.4'S 5,960 NS, LESS THAN ONE CYCLE EITHER WAY
[[goal]]
figure = "workload_ns"
min = 5959
max = 5961
