source [file join [file dirname [info script]] ../../flow/corners.tcl]

# Setup and hold slack at the data pins of ac_aware and up_color[1] of every
# lane, on one routed layout with its own parasitics, in one mode at one
# corner: a session each, as sign-off times them.
set stage [setting_from_env ENDPOINT_STAGE 10_eco]
set mode [setting_from_env ENDPOINT_MODE func]
set corner [setting_from_env ENDPOINT_CORNER fast]
set table [setting_from_env ENDPOINT_TABLE $layout_dir/reports/endpoints_${mode}_$corner.tsv]
set lane_count [setting_from_env NUM_LANES 4]
set mode_constraints [dict create func $sdc_file shift constraints/mtr_shift.sdc]
set corner_libraries [dict create slow SS typical TT fast FF]

set timing_corners [dict create $corner [dict get $corner_libraries $corner]]
set sdc_file [dict get $mode_constraints $mode]
open_corners $stage
read_spef -corner $corner $layout_dir/$stage.spef

set pins {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach register {ac_aware up_color[1]} {
    set found [get_pins -quiet "g_lane\\\[$lane\\\].u_lane.$register\$*/D"]
    if {[llength $found] != 1} {
      error "lane $lane has [llength $found] data pins of $register in $layout_dir/$stage"
    }
    lappend pins $found
  }
}

set out [open $table w]
puts $out [join {mode corner check pin slack_ps} \t]
foreach {check side} {setup max hold min} {
  foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay $side -scenes $corner]
    if {[llength $path] != 1} {
      error "no $check path to [get_full_name $pin] in $mode at $corner"
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.1f" $mode $corner $check [get_full_name $pin] [get_property $path slack]]
  }
}
close $out
puts "endpoints: [llength $pins] pins, setup and hold in $mode at $corner, in $table"
