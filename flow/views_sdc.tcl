source [file join [file dirname [info script]] corners.tcl]

set final [setting_from_env LAYOUT_FINAL $layout_dir/10_eco]
set mode [setting_from_env VIEW_MODE func]
set out_file [setting_from_env VIEW_SDC build/views/${top_module}_$mode.sdc]

# The helpers that the constraints source are evaluated here, on the routed
# block with its extracted wires. All three corners of the views are loaded,
# so that each budget's reference pin is the register nearest the mean clock
# arrival at every one of them.
set timing_corners {ss SS tt TT ff FF}
set_thread_count $thread_count
read_corner_libraries
read_db $final.odb
define_process_corner -ext_model_index 0 $platform_dir/$extraction_rules
extract_parasitics -for_timing -ext_model_file $platform_dir/$extraction_rules
set clock_tree_built 1
read_constraints $sdc_file
report_parasitic_annotation

# WRITE
# The libraries' stamp line and repeated commands (one for each corner's copy
# of the macro's library) are dropped, and a few labels are put back, since
# write_sdc keeps no comments. The driving cell loses its -library, which
# names the first corner's file and would fail at the others.
set raw_file $out_file.raw
write_sdc $raw_file
set in [open $raw_file]
set lines [split [string trimright [read $in]] \n]
close $in
file delete $raw_file

set labels [dict create \
  {^set_clock_uncertainty -(rise|fall)_from} \
    "# BETWEEN CLK AND AXI_CLK\n# These hold the 20 ps skew between the clk and axi_clk ports that chip integration must keep." \
  {^set_input_delay} \
    "# PORT BUDGETS\n# Each delay counts from the mean clock arrival at the block's registers, taken at the register nearest it (-reference_pin)." \
  {^set_case_analysis} \
    "# MODE\n# scan_en is held at the mode's value." \
  {^set_timing_derate .*fakeregfile} \
    "# The register-file macro has a typical view only, so its arcs are derated by 10%."]
set text {}
set seen {}
foreach line $lines {
  if {[string match "# libraries:*" $line] || [dict exists $seen $line]} {
    continue
  }
  if {![string match "#*" $line]} {
    dict set seen $line 1
  }
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  dict for {pattern label} $labels {
    if {[regexp $pattern $line]} {
      lappend text $label
      dict unset labels $pattern
    }
  }
  lappend text $line
}
set text [join $text \n]
if {[regexp -line {^\s*source\s.*$|(?:^|\s)(?:/[A-Za-z0-9_.-]+){2,}} $text bad]} {
  error "the written constraints still name a file: $bad"
}
if {[regexp {\S+_(SS|TT|FF)_nldm\S*} $text bad]} {
  error "the written constraints name one corner's library: $bad"
}
set out [open $out_file w]
puts $out $text
close $out

# REFERENCE PINS
# How far each budget's reference register lies from its clock's mean arrival.
set references {}
foreach line $lines {
  if {[regexp {get_clocks \{([^\}]+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
if {[dict size $references] == 0} {
  error "no port budget has a reference pin; was the clock tree seen?"
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set line "reference $mode $clock $pin:"
    foreach corner [dict keys $timing_corners] {
      set mean [mean_clock_arrival $clock $corner]
      lassign [clock_arrival [get_pins $pin] $clock $corner] early late
      append line [format " %s mean %.1f pin %.1f," $corner $mean [expr {($early + $late) / 2.0}]]
    }
    puts [string trimright $line ,]
  }
}
puts "wrote $mode constraints with [llength [regexp -all -inline -line {^set_input_delay} $text]] input and\
  [llength [regexp -all -inline -line {^set_output_delay} $text]] output delays"
