# HOLD WITH THE VIEWS' CONSTRAINTS
# Times the block as the top receives it, from its hand-off views alone: the
# routed netlist, the SPEF of one corner and the standalone constraints of one
# mode, with the cells' Liberty at that corner. One corner and one mode a
# session, as the views are written. Prints one line that the views' hold
# check reads:
#   views hold MODE CORNER: hold WNS X ps, setup WNS Y ps, N endpoints
source flow/corners.tcl

set views_dir [setting_from_env VIEWS_DIR build/views]
set corner [setting_from_env VIEW_CORNER ff]
set mode [setting_from_env VIEW_MODE func]
set view_sdc [setting_from_env VIEW_SDC $views_dir/${top_module}_$mode.sdc]
set view_spef [setting_from_env VIEW_SPEF $views_dir/${top_module}_$corner.spef]

set timing_corners [list $corner [string toupper $corner]]
set_thread_count $thread_count
read_corner_libraries
read_verilog $views_dir/$top_module.v
link_design $top_module
read_spef $view_spef
report_parasitic_annotation

# The standalone constraints source nothing and set their clocks propagated;
# an object that they name and the netlist lacks stops the session.
read_constraints $view_sdc
if {[llength [all_clocks]] == 0} {
  error "$view_sdc creates no clock"
}

set scene [sta::find_scene $corner]
set ends [llength [all_registers -data_pins]]
puts [format "views hold %s %s: hold WNS %.1f ps, setup WNS %.1f ps, %d endpoints" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::worst_slack_scene $scene max]] $ends]
report_checks -path_delay min -scene $corner -format full_clock_expanded -digits 1
