source [file join [file dirname [info script]] ../../flow/corners.tcl]

# Slack at the data pins of up_color, on one routed layout with its own parasitics.
set stage [setting_from_env ENDPOINT_STAGE 10_eco]
set table [setting_from_env ENDPOINT_TABLE $layout_dir/reports/up_color_slack.tsv]

open_corners $stage
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $layout_dir/$stage.spef
}
set pins [get_pins -hierarchical *.up_color*/D]
if {[llength $pins] == 0} {
  error "no up_color flops in $layout_dir/$stage"
}

set out [open $table w]
puts $out [join {corner check pin slack_ps} \t]
foreach {corner side check} {slow max setup fast min hold slow min hold} {
  foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay $side -scenes $corner]
    set slack [get_property $path slack]
    puts $out [format "%s\t%s\t%s\t%.1f" $corner $check [get_full_name $pin] $slack]
  }
}
close $out
puts "wrote [llength $pins] pins at three corner checks to $table"
