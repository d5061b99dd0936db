source [file join [file dirname [info script]] ../../flow/corners.tcl]
source [file join [file dirname [info script]] wires.tcl]

# The routed edit is the final layout: no ECO stage or repair runs after it.
set input eco2_edit
set output 10_eco
set touched_file $layout_dir/eco2_touched.txt
set eco_layers [setting_from_env ECO_LAYERS M2-M4]

open_corners $input
file mkdir $layout_dir/reports
set block [ord::get_db_block]

# TOUCHED NETS
# Each net that the edit touched loses its wire and is routed again, whole,
# on the lower layers. The layers above then only lose wire, where a touched
# net had some. A net that keeps its wire would get its new branch on any
# layer, since its route is mended and not planned again.
set channel [open $touched_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set top_level [[[ord::get_db_tech] findLayer [lindex [split $eco_layers -] end]] getRoutingLevel]
set rerouted {}
set upper {}
foreach line $lines {
  lassign [split $line \t] name kind
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in $input"
  }
  if {[lsearch -exact {new tie logic} $kind] < 0} {
    error "ECO: unreadable line in $touched_file: $line"
  }
  if {[wire_level $net] > $top_level} {
    lappend upper $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
if {$rerouted eq {}} {
  error "ECO: $touched_file names no net"
}
set_net_routing -layers $eco_layers [get_nets $rerouted]
puts "ECO: [llength $rerouted] nets to route again on $eco_layers, [llength $upper] of them with wire above: $upper"

# GLOBAL ROUTE
# Guides are made for every net; the detailed router keeps the sound wires
# that are there and routes the nets without one.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $layout_dir/reports/eco2_congestion.rpt
puts "antenna violations after global route: [check_antennas]"

# DETAILED ROUTE
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/reports/eco2_route_drc.rpt -verbose 1
set_thread_count $thread_count
set unrouted {}
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "ECO: nets left without wire: $unrouted"
}

# CHECKS
check_placement -verbose
set_thread_count $route_thread_count
detailed_route -check_only -output_drc $layout_dir/reports/eco2_route_drc.rpt
set_thread_count $thread_count
set drc_report [open $layout_dir/reports/eco2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations after the ECO, see $layout_dir/reports/eco2_route_drc.rpt"
}
puts "antenna violations: [check_antennas]"
set faults [check_wiring]
puts "wiring faults: $faults"
if {$faults > 0} {
  error "$faults wiring faults after the ECO"
}
report_design_area

# FUNCTIONAL HOLD BUFFERS
# Where the edit took a register's value behind its QN, the tap runs through
# hold buffers of the scan path, which now carry function too. They get
# dont_touch in the saved database, so that a later repair or ECO does not
# remove, resize or bypass them, and are listed for the ECO's spare list.
# The flag is not written to the DEF.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set def_status {PLACED PLACED SUGGESTED PLACED FIRM FIXED LOCKED FIXED COVER COVER}
set record_channel [open $layout_dir/eco2_spares.tsv]
set record_lines [lrange [split [string trim [read $record_channel]] \n] 1 end]
close $record_channel
set buffer_rows {}
set taps 0
foreach line $record_lines {
  lassign [split $line \t] spare cell group pin net_name
  if {$pin eq "Y"} {
    continue
  }
  set net [$block findNet $net_name]
  set chain {}
  while 1 {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "ECO: [$net getName] at $spare/$pin has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend chain $inst [$net getName] [[$inst findITerm A] getNet]
      set net [[$inst findITerm A] getNet]
      continue
    }
    break
  }
  if {$chain eq {} || ![$master isSequential]} {
    continue
  }
  incr taps
  set register [string map {\\ {}} [$inst getName]]
  regexp {g_lane\[(\d+)\]} $register -> lane
  foreach {buffer buffer_output buffer_input} $chain {
    $buffer setDoNotTouch 1
    set box [$buffer getBBox]
    lappend buffer_rows [list [$buffer getName] [[$buffer getMaster] getName] \
      [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] \
      [dict get $def_orient [$buffer getOrient]] [dict get $def_status [$buffer getPlacementStatus]] \
      "lane $lane" [$buffer_input getName] $buffer_output $register $spare/$pin]
    puts "ECO: functional hold buffer [$buffer getName] ([[$buffer getMaster] getName]) between $register/QN and $spare/$pin"
  }
}
set out [open $layout_dir/eco2_buffers.tsv w]
puts $out [join {name cell x_um y_um orient status area input output register tap} \t]
foreach row [lsort -dictionary -unique $buffer_rows] {
  puts $out [join $row \t]
}
close $out
puts "ECO: [llength [lsort -unique -index 0 $buffer_rows]] functional hold buffers on $taps register taps, set dont_touch"

save_stage $output
write_verilog $layout_dir/$output.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $layout_dir/$output.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $layout_dir/$output.spef
}
puts [slack_line "ECO routed, extracted"]
report_clock_skew -digits 1
write_clock_arrivals $layout_dir/reports/10_clock_arrivals.tsv
