# Functional mode of the 1 GHz speed grade (mtr_1g): release 1.0's constraints with clk at
# 1000 ps and axi_clk at 2000 ps. Uncertainties, derates and the outside shares of the port
# budgets stay as they are, since they lie outside the block.

# CLOCKS
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk is divided from clk at the chip's clock generator, rising with every other clk edge
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 75 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# BETWEEN CLK AND AXI_CLK
# The two clocks enter on separate ports, and chip integration must hold their skew at the ports to 20 ps.
# That skew is added to the capturing clock's uncertainty on every path between them, in both directions.
set_clock_uncertainty -setup 95 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 58 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has a typical view only, so its arcs are derated by 10% instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# MODE
# Functional mode holds scan shift off, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# core ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {req_* rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 625 [get_ports timebase*]
set_input_delay {*}$core -min 0 [get_ports timebase*]

set core_outputs [get_ports {res_* scan_out*}]
set_output_delay {*}$core -max 560 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite ports
set bus [at_mean_arrival axi_clk]
set bus_inputs [get_ports {s_axi_* axi_rst_n} -filter "direction == input"]
set_input_delay {*}$bus -max 1375 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs

set bus_outputs [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$bus -max 1375 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs
