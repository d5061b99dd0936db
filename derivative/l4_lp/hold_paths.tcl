source flow/corners.tcl

set stage [setting_from_env HOLD_STAGE 10_eco]
set library_corner [setting_from_env HOLD_LIBRARY_CORNER FF]
set modes [setting_from_env HOLD_MODES [list func $sdc_file shift constraints/mtr_shift.sdc]]
set spef [setting_from_env HOLD_SPEF ""]
set out_dir [setting_from_env HOLD_OUT $layout_dir/hold]
set paths_file [setting_from_env HOLD_PATHS ""]
set slack_limit [setting_from_env HOLD_SLACK_LIMIT 30]

set corner ""
dict for {name lib_corner} $timing_corners {
  if {$lib_corner eq $library_corner} {
    set corner $name
  }
}
if {$corner eq ""} {
  error "no corner of the flow times Liberty corner $library_corner"
}

# ONE CORNER
# As the ECO stage times a routed layout: one corner, every mode in the session.
set_thread_count $thread_count
set libraries [corner_liberty_files $library_corner]
foreach library $libraries {
  read_liberty $library
}
read_db $layout_dir/$stage.odb
source $platform_dir/setRC.tcl
file mkdir $out_dir

# PARASITICS
# Without a file the session extracts as the ECO stage does, with the flow's rules.
if {$spef eq ""} {
  set spef $out_dir/${stage}_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $spef
}
read_spef -name $corner $spef
puts "hold paths: $stage at $corner ($library_corner), parasitics $spef"

# MODES
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# CLOCK GATES
# The clock gate that a register's clock passes last, through buffers and
# inverters of the tree; "-" where none does.
set block [ord::get_db_block]
set gate_of_net [dict create]

proc net_gate {net} {
  set name [$net getName]
  if {[dict exists $::gate_of_net $name]} {
    return [dict get $::gate_of_net $name]
  }
  set gate -
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [string map {\\ {}} [$inst getName]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set gate [net_gate [[$inst findITerm A] getNet]]
    }
  }
  dict set ::gate_of_net $name $gate
  return $gate
}

proc register_gate {pin_name} {
  if {[llength [get_ports -quiet $pin_name]]} {
    return port
  }
  set inst [$::block findInst [file dirname $pin_name]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance of pin $pin_name"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq "" || [$clock_pin getNet] in {NULL {}}} {
    return -
  }
  return [net_gate [$clock_pin getNet]]
}

# ENDPOINTS
set endpoints [open $out_dir/endpoints.tsv w]
puts $endpoints [join {mode corner slack_ps endpoint startpoint launch_gate capture_gate} \t]
foreach {mode sdc} $modes {
  set scene ${mode}_$corner
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $slack_limit] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $endpoints [join [list $mode $library_corner [format %.4f [get_property $end slack]] $endpoint $startpoint \
      [register_gate $startpoint] [register_gate $endpoint]] \t]
    incr count
  }
  puts [format "hold paths %s: worst %.4f ps, %d endpoints below %s ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $count $slack_limit]
}
close $endpoints

# CONSTRAINTS AS HELD
foreach {mode sdc} $modes {
  write_sdc -mode $mode -digits 6 $out_dir/constraints_$mode.sdc
}

# PATHS
# Each listed path in a report of its own, the clock paths expanded.
if {$paths_file ne ""} {
  set channel [open $paths_file]
  set lines [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  foreach line $lines {
    lassign [split $line \t] name mode path_corner startpoint endpoint
    if {$path_corner ne $library_corner} {
      error "path $name is timed at $path_corner, this session at $library_corner"
    }
    set through [expr {[llength [get_ports -quiet $startpoint]] ? [list -from [get_ports $startpoint]] \
      : [list -through [get_pins $startpoint]]}]
    report_checks -path_delay min -scenes ${mode}_$corner {*}$through -to [get_pins $endpoint] \
      -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4 -no_line_splits \
      > $out_dir/path_$name.rpt
    puts "hold paths: $name reported"
  }
}
