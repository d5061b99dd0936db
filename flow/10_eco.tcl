source [file join [file dirname [info script]] corners.tcl]

set input 9_finish
set output 10_eco
set modes [setting_from_env ECO_MODES [list func $sdc_file shift constraints/mtr_shift.sdc]]
set eco_setup_margin [setting_from_env ECO_SETUP_MARGIN $setup_margin]
set eco_hold_margin [setting_from_env ECO_HOLD_MARGIN $hold_margin]
set lap [clock milliseconds]

proc lap {step} {
  set now [clock milliseconds]
  puts [format "ECO time, %s: %.1f s" $step [expr {($now - $::lap) / 1000.0}]]
  set ::lap $now
}

# TIMING OF THE ROUTED LAYOUT
# Each corner was timed in a session of its own, in every mode.
set misses [dict create]
foreach corner [dict keys $timing_corners] {
  set file $layout_dir/reports/10_eco_timing_${input}_$corner.tsv
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [split [lindex $lines 0] \t]
  set timed {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      error "unreadable line in $file: $line"
    }
    foreach name $header value $fields {
      set row($name) $value
    }
    if {$row(setup_margin_ps) != $eco_setup_margin || $row(hold_margin_ps) != $eco_hold_margin} {
      error "$file holds other margins than setup $eco_setup_margin ps and hold $eco_hold_margin ps"
    }
    foreach {column kind} {setup_failing setup hold_failing hold max_slew slew max_capacitance capacitance} {
      if {$row($column) > 0} {
        dict lappend misses $kind "$row(mode) $corner $row($column)"
      }
    }
    lappend timed $row(mode)
  }
  if {[lsort $timed] ne [lsort [dict keys $modes]]} {
    error "$file times modes {$timed}, not {[dict keys $modes]}"
  }
}

# NOTHING TO REPAIR
if {[dict size $misses] == 0} {
  puts "ECO: nothing to repair, $output is a copy of $input"
  set copies [list $layout_dir/reports/9_clock_arrivals.tsv $layout_dir/reports/10_clock_arrivals.tsv]
  foreach extension {odb def v spef} {
    lappend copies $layout_dir/$input.$extension $layout_dir/$output.$extension
  }
  foreach {from to} $copies {
    file copy -force $from $to
    file mtime $to [clock seconds]
  }
  exit
}
dict for {kind where} $misses {
  puts "ECO: $kind fails in [join $where {, }]"
}

# PARASITICS
open_corners $input
set block [ord::get_db_block]
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $layout_dir/eco/${input}_$corner.spef
}
puts [slack_line "routed, extracted"]
lap "load"

# LAYOUT BEFORE REPAIR
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set cut_masters [dict create]
set places [dict create]
set cut_boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $cut_masters $master]} {
    dict set cut_masters $master [expr {[llength [lindex [master_cell_cuts $master] 0]] > 0}]
  }
  dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $cut_masters $master]} {
    dict set cut_boxes [$inst getName] [box_corners [$inst getBBox]]
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Repairs move no cell that they do not change, so that the cells beside V1
# blockages stay where the route stage left them. They aim a little above the
# margins, because routing the new cells and extracting again moves slack by
# a few tenths of a ps.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental
if {[dict exists $misses slew] || [dict exists $misses capacitance]} {
  repair_design
}
if {[dict exists $misses setup]} {
  repair_timing -setup -setup_margin [expr {$eco_setup_margin + $eco_route_allowance}] -skip_cell_moves -skip_placing_again
}
lassign [worst_slacks] setup hold
if {[dict exists $misses hold] || $hold < $eco_hold_margin} {
  repair_timing -hold -hold_margin [expr {$eco_hold_margin + $eco_route_allowance}] -hold_missed_only -skip_cell_moves -skip_placing_again
}
puts [slack_line "repaired"]
lap "repair"

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells are legalized.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places $name] || [dict get $places $name] ne $place} {
    dict set changed $name $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set removed 0
foreach name [dict keys $places] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: [dict size $changed] new or changed, $removed removed"

# V1 BLOCKAGES
# Blockages lie within their cell, so those of removed, resized or moved cells
# are taken off, and every new or changed cell gets its own.
set cut_layer [[ord::get_db_tech] findLayer $cell_cut_layer]
set vacated {}
dict for {name box} $cut_boxes {
  if {[dict exists $changed $name] || [$block findInst $name] eq "NULL"} {
    lappend vacated $box
  }
}
set cleared 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $cut_layer} {
    continue
  }
  foreach area $vacated {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      odb::dbObstruction_destroy $obstruction
      incr cleared
      break
    }
  }
}
set spots 0
dict for {name inst} $changed {
  foreach box [cell_cut_blockages $inst] {
    odb::dbObstruction_create $block $cut_layer {*}$box
    incr spots
  }
}
puts "ECO V1 blockages: $cleared taken off [llength $vacated] cells, $spots set on new or changed cells"

# WIRES
# Nets whose pins changed, or whose cells changed, are routed again.
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $nets_before [$net getName]] ||
    [dict get $nets_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
}
puts "ECO nets routed again: $rewired"
global_route -end_incremental
lap "placement and global route"

# DETAILED ROUTE
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/reports/10_route_drc.rpt -verbose 1
set_thread_count $thread_count
lap "detailed route"

# FILLERS
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
# The V1 blockages must be exactly those that the cells need where they now stand.
set needed {}
foreach inst [$block getInsts] {
  lappend needed {*}[cell_cut_blockages $inst]
}
set found {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $cut_layer} {
    lappend found [box_corners $box]
  }
}
if {[lsort $needed] ne [lsort $found]} {
  error "V1 blockages differ from those the cells need: [llength $needed] needed, [llength $found] found"
}
puts "V1 blockages beside cell cuts: [llength $found], as the cells need"
foreach name [dict keys $cut_boxes] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $changed $name]} {
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    error "$name moved after its V1 blockages were set"
  }
}
set_thread_count $route_thread_count
detailed_route -check_only -output_drc $layout_dir/reports/10_route_drc.rpt
set_thread_count $thread_count
set drc_report [open $layout_dir/reports/10_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations after the ECO, see $layout_dir/reports/10_route_drc.rpt"
}
puts "antenna violations: [check_antennas]"
set faults [check_wiring]
puts "wiring faults: $faults"
if {$faults > 0} {
  error "$faults wiring faults after the ECO"
}
report_design_area
lap "fill and checks"

save_stage $output
write_verilog $layout_dir/$output.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $layout_dir/$output.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $layout_dir/$output.spef
}
puts [slack_line "ECO, extracted"]
report_clock_skew -digits 1
write_clock_arrivals $layout_dir/reports/10_clock_arrivals.tsv
lap "save and extraction"
puts "ECO: routed after repair of [join [dict keys $misses] {, }]"
