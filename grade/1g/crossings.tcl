source flow/corners.tcl

set stage [setting_from_env CROSSING_STAGE 10_eco]
set corner [setting_from_env CROSSING_CORNER slow]
set crossing_sdc [setting_from_env CROSSING_SDC $sdc_file]
set table [setting_from_env CROSSING_TABLE ""]
set lockup_names scan_lockup_*
if {![dict exists $timing_corners $corner]} {
  error "unknown corner $corner, not one of [dict keys $timing_corners]"
}
if {$table eq ""} {
  error "CROSSING_TABLE names no table to write"
}

# ONE CORNER
set_thread_count $thread_count
set libraries [corner_liberty_files [dict get $timing_corners $corner]]
foreach library $libraries {
  read_liberty $library
}
read_db $layout_dir/$stage.odb
source $platform_dir/setRC.tcl

# PARASITICS
# The extraction is written beside the table, so that the stage's own folder
# is only read.
set spef [file rootname $table].spef
file mkdir [file dirname $table]
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $spef
read_spef -name $corner $spef

# CONSTRAINTS
set ::clock_tree_built 1
set_mode func
define_scene func_$corner -mode func -liberty $libraries -spef $corner
read_constraints $crossing_sdc
set_propagated_clock [all_clocks]

# WORST PATH OF EACH KIND
# A lockup latch drives exactly one scan input, so a few paths to each
# endpoint are enough for the worst path of either kind.
proc path_kind {end} {
  foreach point {startpoint endpoint} {
    if {[string match $::lockup_names [get_full_name [get_property $end $point]]]} {
      return latch
    }
  }
  return flop
}

set out [open $table w]
puts $out [join {corner direction kind check slack_ps startpoint endpoint} \t]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {side check} {max setup min hold} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -from [all_registers -clock $from] \
        -to [all_registers -clock $to] \
        -scenes func_$corner -group_path_count 1000000 -endpoint_path_count 4 -sort_by_slack] {
      set kind [path_kind $end]
      if {![dict exists $worst $kind]} {
        dict set worst $kind $end
      }
    }
    foreach kind {flop latch} {
      set row [list $corner $from->$to $kind $check]
      if {[dict exists $worst $kind]} {
        set end [dict get $worst $kind]
        lappend row [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]]
      } else {
        lappend row none - -
      }
      puts $out [join $row \t]
      puts "crossing [join $row { }]"
    }
  }
}
close $out
