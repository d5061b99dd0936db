source [file join [file dirname [info script]] corners.tcl]

set final [setting_from_env LAYOUT_FINAL $layout_dir/10_eco]
set views_dir [setting_from_env VIEWS_DIR build/views]
set corner [setting_from_env VIEW_CORNER ss]

# One corner a session: with several loaded, a model takes the slow corner's
# clock-to-output at the fast one too.
set timing_corners [list $corner [string toupper $corner]]
set_thread_count $thread_count
read_corner_libraries
read_db $final.odb
set clock_tree_built 1
read_constraints $sdc_file

# PARASITICS
# The rules file holds one model, so every corner gets the same wires.
define_process_corner -ext_model_index 0 $platform_dir/$extraction_rules
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $views_dir/${top_module}_$corner.spef
read_spef $views_dir/${top_module}_$corner.spef
report_parasitic_annotation

# TIMING MODEL
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $views_dir/${top_module}_$corner.lib

set scene [sta::find_scene $corner]
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
