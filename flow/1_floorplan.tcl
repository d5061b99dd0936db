source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $netlist
link_design $top_module
read_constraints $sdc_file
bar_cells

# AREA AT SYNTHESIS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] ne $macro_master} {
      error "unexpected macro [$master getName] ([$inst getName])"
    }
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesis: cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# MACROS BY LANE
set lanes [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $lane_regexp $name -> lane]} {
    error "no lane index in macro name $name"
  }
  if {[regexp $state_regexp $name]} {
    set role state
  } elseif {[regexp $config_regexp $name]} {
    set role config
  } else {
    error "macro $name is neither a state nor a configuration memory"
  }
  if {[dict exists $lanes $lane $role]} {
    error "two $role macros in lane $lane"
  }
  dict set lanes $lane $role $inst
}
set lane_count [dict size $lanes]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach role {state config} {
    if {![dict exists $lanes $lane $role]} {
      error "lane $lane has no $role macro"
    }
  }
}
set valid_bits [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {req_valid*}]]
if {$valid_bits != $lane_count} {
  error "$lane_count lanes of macros but $valid_bits request ports"
}

# OUTLINE
initialize_floorplan -site $site_name -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne [lmap value $core_box {dbu $value}]} {
  error "core came out as [ord::get_core_area], not $core_box"
}
set core_width [$core dx]
set core_height [$core dy]
set utilization [expr {($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}]
puts [format "core %.3f x %.3f um at %.3f %.3f, aspect %.4f, utilization at synthesis %.4f" \
  [microns $core_width] [microns $core_height] [microns [$core xMin]] [microns [$core yMin]] \
  [expr {double($core_width) / $core_height}] $utilization]

# The macros stand flush with the top of the core in one row, so the row of
# them must fit the core, and their M4 pins must land on M4 tracks.
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
if {$core_height % $row_height != 0 || $core_width % $site_width != 0} {
  error "the core box is not a whole number of rows and sites"
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [$macro_master_db getWidth]
set macro_height [$macro_master_db getHeight]
if {2 * $lane_count * $macro_width > $core_width || $macro_height > $core_height} {
  error "[llength $macros] macros do not fit a core of [ord::get_core_area]"
}
foreach mterm [$macro_master_db getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
if {[$pin_box xMin] != 0} {
  error "$macro_master has its pins off its west edge"
}
set macro_pin_layer [$tech findLayer [[$pin_box getTechLayer] getName]]
set pin_tracks_y [[$block findTrackGrid $macro_pin_layer] getGridY]
set macro_y [expr {[$core yMax] - $macro_height}]
set pin_y [expr {$macro_y + ([$pin_box yMin] + [$pin_box yMax]) / 2 - [lindex $pin_tracks_y 0]}]
if {$pin_y % ([lindex $pin_tracks_y 1] - [lindex $pin_tracks_y 0]) != 0} {
  error "the core top puts the macro pins off the [$macro_pin_layer getName] tracks"
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PLACEMENT
# Lane columns split the core about evenly. The state macro stands at the
# west of its column facing east (MY), the configuration macro at the east
# facing west (R0), so neighbouring lanes' macros stand back to back.
# A via on an M5 track just inside a macro's pin edge brings M4 within
# spacing of the macro's supply bars behind the pins, so every pin edge must
# lie clear of the M5 tracks, and the column boundaries move by whole sites
# until both macros beside them are clear.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set clearance [dbu $macro_pin_clearance]

proc clear_of_tracks {x} {
  upvar m5_origin origin m5_pitch pitch clearance clearance
  set offset [expr {($x - $origin) % $pitch}]
  return [expr {$offset >= $clearance && $pitch - $offset >= $clearance}]
}

set columns [list [$core xMin]]
for {set lane 1} {$lane < $lane_count} {incr lane} {
  set nominal [expr {[$core xMin] + round($lane * $core_width / double($lane_count) / $site_width) * $site_width}]
  set boundary {}
  for {set step 0} {$step <= 16 && $boundary eq {}} {incr step} {
    foreach x [list [expr {$nominal - $step * $site_width}] [expr {$nominal + $step * $site_width}]] {
      if {[clear_of_tracks [expr {$x - $macro_width}]] && [clear_of_tracks [expr {$x + $macro_width}]]} {
        set boundary $x
        break
      }
    }
  }
  if {$boundary eq {}} {
    error "no column boundary near [microns $nominal] um keeps the macro pin edges off the M5 tracks"
  }
  lappend columns $boundary
}
lappend columns [$core xMax]
if {![clear_of_tracks [expr {[$core xMin] + $macro_width}]] || ![clear_of_tracks [expr {[$core xMax] - $macro_width}]]} {
  error "the core edges put a macro pin edge within [microns $clearance] um of an M5 track"
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set state [dict get $lanes $lane state]
  set config [dict get $lanes $lane config]
  place_macro -macro_name [$state getName] -exact -orientation $state_orient \
    -location [list [microns [lindex $columns $lane]] [microns $macro_y]]
  place_macro -macro_name [$config getName] -exact -orientation $config_orient \
    -location [list [microns [expr {[lindex $columns [expr {$lane + 1}]] - $macro_width}]] [microns $macro_y]]
  foreach inst [list $state $config] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "lane %d %-6s %s at %.3f %.3f %s" $lane [expr {$inst eq $state ? "state" : "config"}] \
      [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}

# TAPS AND KEEP-OUTS
# The rows are cut back from each macro's pin side and bottom edge by the halo,
# which leaves room for the pins' escape and for hold buffers on their inputs.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PIN ORDER
set ports [dict create]
set port_bits [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    set base $name
    dict lappend port_bits $base [list 0 $name]
  }
  dict set ports $base 1
}
set port_bits [dict map {base bits} $port_bits {lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}}]

set lane_pins [dict create]
foreach base $pin_lane_order {
  set bits [dict get $port_bits $base]
  set width [expr {[llength $bits] / $lane_count}]
  if {$width * $lane_count != [llength $bits]} {
    error "port $base has [llength $bits] bits for $lane_count lanes"
  }
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    dict lappend lane_pins $lane {*}[lrange $bits [expr {$lane * $width}] [expr {$lane * $width + $width - 1}]]
  }
  dict unset ports $base
}
set shared_pins {}
foreach pattern $pin_shared_order {
  foreach base [dict keys $ports] {
    if {[string match $pattern $base]} {
      lappend shared_pins {*}[dict get $port_bits $base]
      dict unset ports $base
    }
  }
}
if {[dict size $ports] > 0} {
  error "ports without a place in the pin order: [dict keys $ports]"
}

# PIN POSITIONS
# Each lane's pins sit under its own column, the shared group is centred on the
# column boundary east of the western lanes, and the pitch is the widest that
# keeps every lane's pins inside its column.
proc arrange_pins {pitch} {
  upvar lane_count lane_count columns columns lane_pins lane_pins shared_pins shared_pins
  set west $::pin_lanes_west
  set starts [dict create]
  set shared_span [expr {([llength $shared_pins] - 1) * $pitch}]
  set shared_start [expr {[lindex $columns $west] - $shared_span / 2.0}]
  dict set starts shared $shared_start
  set limit [expr {$shared_start - $pitch}]
  for {set lane [expr {$west - 1}]} {$lane >= 0} {incr lane -1} {
    set span [expr {([llength [dict get $lane_pins $lane]] - 1) * $pitch}]
    set centre [expr {([lindex $columns $lane] + [lindex $columns [expr {$lane + 1}]]) / 2.0}]
    set end [expr {min($centre + $span / 2.0, $limit)}]
    if {$end - $span < [lindex $columns $lane]} {
      return {}
    }
    dict set starts $lane [expr {$end - $span}]
    set limit [expr {$end - $span - $pitch}]
  }
  set limit [expr {$shared_start + $shared_span + $pitch}]
  for {set lane $west} {$lane < $lane_count} {incr lane} {
    set span [expr {([llength [dict get $lane_pins $lane]] - 1) * $pitch}]
    set centre [expr {([lindex $columns $lane] + [lindex $columns [expr {$lane + 1}]]) / 2.0}]
    set start [expr {max($centre - $span / 2.0, $limit)}]
    if {$start + $span > [lindex $columns [expr {$lane + 1}]]} {
      return {}
    }
    dict set starts $lane $start
    set limit [expr {$start + $span + $pitch}]
  }
  set placed {}
  set lanes_in_order [lsort -integer [dict keys $lane_pins]]
  foreach group [concat [lrange $lanes_in_order 0 $west-1] shared [lrange $lanes_in_order $west end]] {
    set names [expr {$group eq "shared" ? $shared_pins : [dict get $lane_pins $group]}]
    set x [dict get $starts $group]
    foreach name $names {
      lappend placed $name $x
      set x [expr {$x + $pitch}]
    }
  }
  return $placed
}

set pitch_step [dbu $pin_pitch_step]
set placed {}
for {set pitch [dbu $pin_pitch_max]} {$pitch >= $pitch_step && $placed eq {}} {incr pitch -$pitch_step} {
  set placed [arrange_pins $pitch]
}
if {$placed eq {}} {
  error "the pins do not fit under their lane columns"
}
puts [format "pin pitch %.3f um" [microns [expr {$pitch + $pitch_step}]]]
set index 0
foreach {name x} $placed {
  place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]] \
    -location [list [microns $x] 0] -force_to_die_boundary
  incr index
}

save_stage 1_floorplan
