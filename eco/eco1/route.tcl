source [file join [file dirname [info script]] ../../flow/corners.tcl]

# The routed ECO takes the place of release 1.0's finished layout, so that
# the ECO stage of the frozen flow times it and repairs what misses a margin.
set input eco1_edit
set output 9_finish
set new_cell_pattern eco1_*

open_corners $input
file mkdir $layout_dir/reports
set block [ord::get_db_block]

# TOUCHED NETS
# Each signal net on a pin of a new cell loses its old wire and is routed again.
set new_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {![string match $new_cell_pattern [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {$new_cells eq {}} {
  error "ECO: no cell matches $new_cell_pattern in $input"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $new_cells] new cells, [dict size $touched] nets on their pins to route again"

# GLOBAL ROUTE
# Guides are made for every net; the detailed router keeps the sound wires
# that are there and routes the nets without one.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $layout_dir/reports/eco1_congestion.rpt
puts "antenna violations after global route: [check_antennas]"

# DETAILED ROUTE
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/reports/eco1_route_drc.rpt -verbose 1
set_thread_count $thread_count
set unrouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    lappend unrouted $name
  }
}
if {$unrouted ne {}} {
  error "ECO: nets left without wire: $unrouted"
}

# FILLERS
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement -verbose

# CHECKS
set_thread_count $route_thread_count
detailed_route -check_only -output_drc $layout_dir/reports/eco1_route_drc.rpt
set_thread_count $thread_count
set drc_report [open $layout_dir/reports/eco1_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations after the ECO, see $layout_dir/reports/eco1_route_drc.rpt"
}
puts "antenna violations: [check_antennas]"
set faults [check_wiring]
puts "wiring faults: $faults"
if {$faults > 0} {
  error "$faults wiring faults after the ECO"
}
report_design_area

save_stage $output
write_verilog $layout_dir/$output.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $layout_dir/$output.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $layout_dir/$output.spef
}
puts [slack_line "ECO routed, extracted"]
foreach corner [dict keys $timing_corners] {
  file delete $layout_dir/reports/eco1_new_cells_$corner.txt
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $layout_dir/reports/eco1_paths_$corner.txt
  foreach inst $new_cells {
    report_checks -path_delay min_max -scenes $corner -through [get_cells [$inst getName]] -digits 1 \
      -fields {slew cap fanout} >> $layout_dir/reports/eco1_new_cells_$corner.txt
  }
}
report_clock_skew -digits 1
write_clock_arrivals $layout_dir/reports/9_clock_arrivals.tsv
