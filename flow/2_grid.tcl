source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS
# Vertical straps are centred on a track of their layer. Horizontal straps run
# along the rails, so each is centred on a rail of its own net: a strap over a
# rail of the other net would cut that rail off from every via stack. VDD and
# VSS straps are half a pitch apart.
proc strap_offset {layer_name pitch} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set core [$block getCoreArea]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [[$block findTrackGrid $layer] getGridX]
    set low [$core xMin]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
  } else {
    set low [$core yMin]
    set row_low {}
    foreach row [$block getRows] {
      set origin [$row getOrigin]
      if {$row_low eq {} || [lindex $origin 1] < [lindex $row_low 1]} {
        set row_low $origin
        set orient [$row getOrient]
      }
    }
    set master [[ord::get_db] findMaster $::tap_cell]
    set pin_box [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
    set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$orient ne "R0"} {
      set pin_centre [expr {[$master getHeight] - $pin_centre}]
    }
    set first [expr {[lindex $row_low 1] + $pin_centre}]
    set step [expr {2 * [$master getHeight]}]
  }
  set want [expr {$low + [dbu $pitch] / 4}]
  set centre [expr {$first + round(double($want - $first) / $step) * $step}]
  return [microns [expr {$centre - $low}]]
}

# RAILS AND VERTICAL STRAPS
foreach layer $strap_layers width $strap_widths pitch $strap_pitches {
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set vertical [list $layer $width $pitch]
  } else {
    set horizontal [list $layer $width $pitch]
  }
}
lassign $vertical vertical_layer vertical_width vertical_pitch
set vertical_offset [strap_offset $vertical_layer $vertical_pitch]
define_pdn_grid -name rails -voltage_domains CORE -pins $vertical_layer
add_pdn_stripe -grid rails -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid rails -layer $vertical_layer -width $vertical_width \
  -pitch $vertical_pitch -offset $vertical_offset -starts_with POWER
add_pdn_connect -grid rails -layers [list $rail_layer $vertical_layer] -cut_pitch $strap_cut_pitch

# STRAPS AT ROW ENDS
# A rail is fed only where a vertical strap of its net crosses it, and the M1
# rail is too narrow to carry a cell's current far. Rows that stop at a macro
# are fed from one side only, so where no strap of a net lies within reach of
# such a row end, a strap of least width (one track) is added just inside it.
set core [$block getCoreArea]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach side {low high} x [list [$box xMin] [$box xMax]] {
    if {$x == [$core xMin] || $x == [$core xMax]} {
      continue
    }
    dict lappend row_ends [list $side $x] [$box yMin] [$box yMax]
  }
}
set straps {}
set centre [expr {[$core xMin] + [dbu $vertical_offset]}]
for {set index 0} {$centre < [$core xMax]} {incr index} {
  lappend straps [list $centre [lindex {VDD VSS} [expr {$index % 2}]] [dbu $vertical_width]]
  incr centre [expr {[dbu $vertical_pitch] / 2}]
}
set track_grid [[$block findTrackGrid [$tech findLayer $vertical_layer]] getGridX]
set track_first [lindex $track_grid 0]
set track_step [expr {[lindex $track_grid 1] - $track_first}]
set end_width [dbu $row_end_strap_width]
set clearance [dbu $row_end_strap_clearance]
dict for {end spans} $row_ends {
  lassign $end side edge
  # a group of row ends too short to cross a horizontal strap is left alone
  if {[tcl::mathfunc::max {*}$spans] - [tcl::mathfunc::min {*}$spans] < [dbu [lindex $horizontal 2]]} {
    continue
  }
  set inward [expr {$side eq "low" ? 1 : -1}]
  foreach net_name {VDD VSS} {
    set fed 0
    foreach strap $straps {
      lassign $strap x net width
      set depth [expr {($x - $edge) * $inward}]
      if {$net eq $net_name && $depth >= $width / 2 && $depth <= [dbu $row_end_strap_reach]} {
        set fed 1
      }
    }
    if {$fed} {
      continue
    }
    set x [expr {$edge + $inward * ($end_width / 2 + $clearance)}]
    set x [expr {$track_first + round(ceil(double($x - $track_first) * $inward / $track_step)) * $inward * $track_step}]
    set blocked 1
    while {$blocked} {
      set blocked 0
      foreach strap $straps {
        lassign $strap other_x other_net other_width
        if {abs($other_x - $x) < ($other_width + $end_width) / 2 + $clearance} {
          set blocked 1
        }
      }
      if {$blocked} {
        incr x [expr {$inward * $track_step}]
      }
    }
    lappend straps [list $x $net_name $end_width]
    add_pdn_stripe -grid rails -layer $vertical_layer -width $row_end_strap_width \
      -pitch [microns [expr {2 * [$core dx]}]] -offset [microns [expr {$x - [$core xMin]}]] \
      -number_of_straps 1 -nets $net_name
    puts "row end strap $net_name at [microns $x] for the row ends at [microns $edge]"
  }
}

# MACRO GRID
# The macros' supply pins are horizontal M4 bars, so M5 straps over each macro
# join them to the horizontal straps above.
define_pdn_grid -macro -name macros -cells $macro_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers [list M4 $macro_strap_layer] -cut_pitch $strap_cut_pitch
pdngen

# HORIZONTAL STRAPS
# pdngen takes a strap that runs over a rail as an obstruction to the rail's via
# stack, even on the same net, and leaves that rail unconnected. The horizontal
# straps are therefore drawn after the stacks, each over a rail of its own net,
# where the stack of that rail joins it to the vertical straps.
lassign $horizontal layer_name width pitch
set layer [$tech findLayer $layer_name]
set half_width [expr {[dbu $width] / 2}]
set step [expr {[dbu $pitch] / 2}]
set row_height [[[ord::get_db] findMaster $tap_cell] getHeight]
if {$step % $row_height != 0 || ($step / $row_height) % 2 != 1} {
  error "half the $layer_name strap pitch must be an odd number of rows"
}

# Over the macro row the pitch is finer, since the macros draw most of the
# current and take it from these straps through the M5 straps above them.
set band_step [expr {[dbu $macro_row_strap_pitch] / 2}]
if {$band_step % $row_height != 0 || ($band_step / $row_height) % 2 != 1} {
  error "half the $layer_name strap pitch over the macros must be an odd number of rows"
}
set band_low [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_low [expr {min($band_low, [[$inst getBBox] yMin])}]
  }
}
set count 0
for {set centre [expr {[$core yMin] + [dbu [strap_offset $layer_name $pitch]]}]} \
    {$centre + $half_width <= [$core yMax]} \
    {incr centre [expr {$centre + $step > $band_low ? $band_step : $step}]} {
  set net [$block findNet [expr {$count % 2 == 0 ? "VDD" : "VSS"}]]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [$core xMin] [expr {$centre - $half_width}] \
    [$core xMax] [expr {$centre + $half_width}] STRIPE
  incr count
}

# STRAP VIAS
pdngen -reset
define_pdn_grid -existing -name straps
add_pdn_connect -grid straps -layers [list $layer_name [lindex $vertical 0]] -cut_pitch $strap_cut_pitch
add_pdn_connect -grid straps -layers [list $macro_strap_layer $layer_name] -cut_pitch $strap_cut_pitch
pdngen

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

file mkdir $layout_dir/reports
check_grid_share $layout_dir/reports/2_grid.txt

save_stage 2_grid
