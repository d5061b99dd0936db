# The derivative's session that times the block from its views alone, then
# setup and hold at the data pins of ac_aware and up_color[1] of every lane.
source [file join [file dirname [info script]] ../../derivative/l4/views_hold.tcl]

set lane_count [setting_from_env NUM_LANES 4]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach register {ac_aware up_color[1]} {
    set found [get_pins -quiet "g_lane\\\[$lane\\\].u_lane.$register\$*/D"]
    if {[llength $found] != 1} {
      error "lane $lane has [llength $found] data pins of $register in the views' netlist"
    }
    foreach {check side} {setup max hold min} {
      set path [find_timing_paths -to $found -path_delay $side -scenes $corner]
      if {[llength $path] != 1} {
        error "no $check path to [get_full_name $found] in $mode at $corner"
      }
      puts [format "views endpoint %s %s %s %s: %.1f ps" $mode $corner $check [get_full_name $found] \
        [get_property $path slack]]
    }
  }
}
