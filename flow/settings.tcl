# INPUTS
# Make passes the paths; the defaults are those of a run from the top of the checkout.
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting_from_env PLATFORM_DIR build/platform/asap7_m7]
set netlist      [setting_from_env NETLIST build/synth/mtr.v]
set sdc_file     [setting_from_env SDC constraints/mtr_func.sdc]
set layout_dir   [setting_from_env LAYOUT_DIR build/layout]
set top_module   mtr
set thread_count 4

# LIBRARIES
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [lsort [glob -nocomplain $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]]
set macro_master fakeregfile_128x64
set macro_lef    $platform_dir/lef/$macro_master.lef
set macro_lib    $platform_dir/lib/NLDM/$macro_master.lib
set lib_corner   SS
set lib_groups   {AO INVBUF OA SEQ SIMPLE}
set vt_names     {L LVT R RVT SL SLVT}   ;# cell suffix, then Liberty name
set repair_vts   {L}                     ;# flavours that repair may add
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF* DLL* DHL*}

# FLOORPLAN
set die_box          {0 0 139.428 93.960}       ;# frozen at RTL freeze
set core_box         {1.080 1.620 138.240 92.880}
set site_name        asap7sc7p5t
set lane_regexp      {lane[^\[./\\]*\\?\[([0-9]+)\\?\]}
set state_regexp     {state}
set config_regexp    {conf|cfg}
set state_orient     MY
set config_orient    R0
set macro_halo       {2.16 1.08}   ;# x on the pin side, y below the macro
set macro_pin_clearance 0.016      ;# um from a macro's pin edge to the nearest M5 track
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# PINS
set pin_layers       {M5 M7}
set pin_lanes_west   2
set pin_lane_order   {req_valid req_meter req_length req_color res_valid res_color}
set pin_shared_order {clk rst_n timebase axi_clk axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* scan_en scan_in scan_out}
set pin_pitch_max    0.96
set pin_pitch_step   0.048

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers  M4-M7

# POWER GRID
set rail_layer      M1
set rail_width      0.018
set strap_layers    {M6 M7}
set strap_widths    {0.288 0.544}   ;# entries of the layers' width tables
set strap_pitches   {4.86 6.016}    ;# VDD and VSS pair; 18 rows on M6, 94 tracks on M7
set strap_cut_pitch {0.078 0.078}
set macro_row_strap_pitch   3.78    ;# M6 pair over the macro row; 14 rows
set row_end_strap_width     0.032   ;# M7, least width
set row_end_strap_reach     1.0     ;# um from a row end to a strap of each net
set row_end_strap_clearance 0.132   ;# um beside other straps, spacing of wide M7 and a margin
set macro_strap_layer M5
set macro_strap_width 0.12
set macro_strap_pitch 2.016
set grid_share_limit  0.25

# SCAN
set scan_chains    8
set scan_swap      {DFFHQNx([0-9])_ASAP7_75t_(L|R|SL) SDFHx%s_ASAP7_75t_%s}
set scan_cells     {^SDFH}
set lockup_cell    DLLx1_ASAP7_75t_L
set scan_buffer    BUFx2_ASAP7_75t_L

# PLACEMENT
set place_density     0.62
set setup_margin      0
set route_adjustment  0.25   ;# global-route estimate of congestion after placement

# CLOCK TREE
set timing_corners     {slow SS fast FF}   ;# corner, Liberty corner
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root         BUFx16f_ASAP7_75t_L
set clock_max_skew     40   ;# ps
set macro_clock_pins   {rclk wclk}
set crossing_registers {clk u_access.* axi_clk u_axi_slave.*}
set crossing_gap_limit 15   ;# ps, mean arrival at the bridge registers of clk against axi_clk
set clock_skew_limit   60   ;# ps, within one clock at one corner
set clock_pad_cell     BUFx4_ASAP7_75t_L
set clock_pads_max     12
set clock_pad_trims    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set crossing_gap_target 6   ;# ps at the tree stage, slow corner; routed gaps came out 5 to 8 ps lower
set port_buffer        BUFx2_ASAP7_75t_L
set hold_margin        5    ;# ps, at every corner

# ROUTING
set global_route_adjustment 0.25
set route_slack_limit       10     ;# ps of setup or hold miss that detailed routing may start from
set route_thread_count      8
set extraction_rules        rcx_patterns.rules   ;# in the platform folder
set cell_cut_layer          V1
set cell_cut_corner         0.023  ;# um, least corner gap between V1 cuts on neighbouring M2 tracks

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}   ;# no decaps after routing, which can break spacing to wires

# ECO
set eco_route_allowance 2   ;# ps above the margins that repair aims at
