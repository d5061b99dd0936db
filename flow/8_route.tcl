source [file join [file dirname [info script]] corners.tcl]

open_corners 7_cts
file mkdir $layout_dir/reports
set block [ord::get_db_block]

# GLOBAL ROUTE
# Without -allow_congestion a route that ends with overflow stops the stage.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -verbose -congestion_report_file $layout_dir/reports/8_congestion.rpt
estimate_parasitics -global_routing
puts [slack_line "global route"]

# REPAIR AFTER GLOBAL ROUTE
if {[margins_missed]} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  global_connect
  estimate_parasitics -global_routing
  puts [slack_line "global route after repair"]
}
lassign [worst_slacks] setup hold
if {$setup < -$route_slack_limit || $hold < -$route_slack_limit} {
  error "timing too far off for detailed routing: setup $setup ps, hold $hold ps"
}

# ANTENNAS
repair_antennas
puts "antenna violations after global route: [check_antennas]"

# CUTS BESIDE THE CELLS' OWN V1
# Some cells (FAx1 most of all) hold V1 cuts of their own under their M2 pin
# bars. A router via on a pin's M1 at the next M2 track, a few nm to the side
# of such a cut, breaks the V1 corner spacing, which the technology LEF does
# not state. Each such spot gets a V1 blockage before detailed routing, and
# the cells may not move after it.
set cut_layer [[ord::get_db_tech] findLayer $cell_cut_layer]
set spots 0
set guarded_cells {}
foreach inst [$block getInsts] {
  if {[llength [lindex [master_cell_cuts [$inst getMaster]] 0]] == 0} {
    continue
  }
  foreach box [cell_cut_blockages $inst] {
    odb::dbObstruction_create $block $cut_layer {*}$box
    incr spots
  }
  set bbox [$inst getBBox]
  lappend guarded_cells $inst [list [$bbox xMin] [$bbox yMin] [$inst getOrient]]
}
puts "V1 blockages beside cell cuts: $spots, [dict size $guarded_cells] cells with cuts of their own"

# DETAILED ROUTE
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/reports/8_route_drc.rpt -verbose 1

# TIMING ON EXTRACTED WIRES
# Hold at the fast corner loses a few ps from the global-route estimate, so
# the routed design is repaired once more where it falls below the margin.
set extraction [list -ext_model_file $platform_dir/$extraction_rules]
extract_parasitics -for_timing {*}$extraction
puts [slack_line "detailed route, extracted"]
if {[margins_missed]} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction
  global_connect
  extract_parasitics -for_timing {*}$extraction
  puts [slack_line "detailed route, repaired"]
}

# CHECKS
dict for {inst place} $guarded_cells {
  set bbox [$inst getBBox]
  if {[list [$bbox xMin] [$bbox yMin] [$inst getOrient]] ne $place} {
    error "[$inst getName] moved after its V1 blockages were set"
  }
}
detailed_route -check_only -output_drc $layout_dir/reports/8_route_drc.rpt
set drc_report [open $layout_dir/reports/8_route_drc.rpt]
puts "router violations: [regexp -all -line {^violation type} [read $drc_report]]"
close $drc_report
set_thread_count $thread_count
puts "antenna violations after detailed route: [check_antennas]"
puts "wiring faults: [check_wiring]"
report_design_area

save_stage 8_route
write_verilog $layout_dir/8_route.v
