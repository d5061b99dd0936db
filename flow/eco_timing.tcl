source [file join [file dirname [info script]] corners.tcl]

set stage [setting_from_env ECO_STAGE 9_finish]
set corner [setting_from_env ECO_CORNER slow]
set modes [setting_from_env ECO_MODES [list func $sdc_file shift constraints/mtr_shift.sdc]]
set eco_setup_margin [setting_from_env ECO_SETUP_MARGIN $setup_margin]
set eco_hold_margin [setting_from_env ECO_HOLD_MARGIN $hold_margin]
set required [setting_from_env ECO_REQUIRE_MET 0]
if {![dict exists $timing_corners $corner]} {
  error "unknown corner $corner, not one of [dict keys $timing_corners]"
}
set start [clock milliseconds]

# ONE CORNER
set_thread_count $thread_count
set libraries [corner_liberty_files [dict get $timing_corners $corner]]
foreach library $libraries {
  read_liberty $library
}
read_db $layout_dir/$stage.odb
source $platform_dir/setRC.tcl

# PARASITICS
file mkdir $layout_dir/eco
set spef $layout_dir/eco/${stage}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $spef
read_spef -name $corner $spef
set loaded [expr {([clock milliseconds] - $start) / 1000.0}]

# MODES
# A scene is timed only with the parasitics that it names, so each mode's scene
# names this extraction. The scene is made before the mode's constraints are
# read, so that the port budgets take the routed clock arrivals.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# SUMMARY
file mkdir $layout_dir/reports
set summary [open $layout_dir/reports/10_eco_timing_${stage}_$corner.tsv w]
puts $summary [join {stage corner mode setup_ps setup_margin_ps setup_failing hold_ps hold_margin_ps \
  hold_failing max_slew max_capacitance} \t]
set paths_file $layout_dir/reports/10_eco_paths_${stage}_$corner.txt
file delete $paths_file
set failing {}
foreach {mode sdc} $modes {
  set scene ${mode}_$corner
  set row [list $stage $corner $mode]
  foreach {side margin} [list max $eco_setup_margin min $eco_hold_margin] {
    set worst($side) [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set count($side) 0
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
      if {[get_property $end slack] < $margin} {
        incr count($side)
      }
    }
    lappend row [format %.1f $worst($side)] $margin $count($side)
  }
  foreach check {max_slew max_capacitance} {
    with_output_to_variable text [list report_check_types -$check -violators -scenes $scene]
    set count($check) [regexp -all -line {\(VIOLATED\)$} $text]
    lappend row $count($check)
  }
  puts $summary [join $row \t]
  puts [format "ECO timing %s %s %s: setup %.1f ps, %d below %s; hold %.1f ps, %d below %s; max slew %d; max capacitance %d" \
    $stage $corner $mode $worst(max) $count(max) $eco_setup_margin $worst(min) $count(min) $eco_hold_margin \
    $count(max_slew) $count(max_capacitance)]
  if {$count(max) + $count(min) + $count(max_slew) + $count(max_capacitance) > 0} {
    lappend failing $mode
  }
  report_checks -path_delay min_max -scenes $scene -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} >> $paths_file
}
close $summary
puts [format "ECO timing %s %s: %.1f s to load and extract, %.1f s in all" $stage $corner $loaded \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

if {$required && $failing ne {}} {
  error "$stage still fails at $corner in mode [join $failing {, }]"
}
