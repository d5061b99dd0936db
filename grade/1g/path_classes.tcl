source flow/corners.tcl

# Worst setup path of each class of the lane pipeline and the bridge at the
# slow corner, split into cell and wire delay. A placed stage is timed with
# ideal clocks and placement parasitics, a routed one with its extraction and
# the built trees.
set stage [setting_from_env CLASS_STAGE 6_place_repair]
set table_file [setting_from_env CLASS_TABLE $layout_dir/reports/${stage}_classes.tsv]
set routed [expr {[file exists $layout_dir/$stage.spef]}]

# ONE CORNER
set_thread_count $thread_count
foreach library [corner_liberty_files [dict get $timing_corners slow]] {
  read_liberty $library
}
read_db $layout_dir/$stage.odb
set ::clock_tree_built $routed
read_constraints $sdc_file
source $platform_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $layout_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# CLASSES
set macro_inputs {}
set macro_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend macro_inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend macro_outputs $pin
      }
    }
  }
}
set lanes g_lane*.u_lane
set classes [list \
  "refill multiply, M1 to M2" [list -from [get_cells $lanes.m1_*] -to [get_cells $lanes.m2_*]] \
  "count into AC" [list -from [get_cells $lanes.ac_count*] -to [get_cells "$lanes.ac_tc* $lanes.ac_tp*"]] \
  "AC loop" [list -from [get_cells "$lanes.ac_tc* $lanes.ac_tp*"] -to [get_cells "$lanes.ac_tc* $lanes.ac_tp*"]] \
  "memory inputs" [list -to $macro_inputs] \
  "memory outputs" [list -through $macro_outputs] \
  "input ports" [list -from [all_inputs -no_clocks]] \
  "output ports" [list -to [all_outputs]] \
  "bridge, clk to axi_clk" [list -from [all_registers -clock clk] -to [all_registers -clock axi_clk]] \
  "bridge, axi_clk to clk" [list -from [all_registers -clock axi_clk] -to [all_registers -clock clk]]]

# CELL AND WIRE DELAY
proc delay_split {path_end} {
  set cell_delay 0.0
  set wire_delay 0.0
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      set delta [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell_delay [expr {$cell_delay + $delta}]
      } else {
        set wire_delay [expr {$wire_delay + $delta}]
      }
    }
    set previous $arrival
  }
  return [list $cell_delay $wire_delay]
}

set table [open $table_file w]
puts $table [join {stage class slack_ps cell_ps wire_ps endpoints_below_50_ps startpoint endpoint} \t]
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 100000 -endpoint_path_count 1 \
               -sort_by_slack]
  if {$paths eq {}} {
    error "no path in class $name"
  }
  set worst [lindex $paths 0]
  set tight 0
  foreach path $paths {
    if {[get_property $path slack] < 50} {
      incr tight
    }
  }
  lassign [delay_split $worst] cell_delay wire_delay
  set row [list $stage $name [format %.1f [get_property $worst slack]] [format %.1f $cell_delay] \
             [format %.1f $wire_delay] $tight [get_full_name [get_property $worst startpoint]] \
             [get_full_name [get_property $worst endpoint]]]
  puts $table [join $row \t]
  puts "class [join $row { | }]"
}
close $table
