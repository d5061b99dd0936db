source flow/common.tcl

open_stage 3_scan_swap
set block [ord::get_db_block]
set db [ord::get_db]

proc is_null {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

proc box_text {box} {
  return [join [lmap value $box {format %.3f [microns $value]}] " "]
}

# MASTERS
# Each kind of the mix must be one of the combinational kinds, of the spare
# flavour, in the libraries and not barred by dont_use.
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {[is_null $master]} {
    error "spare cell $name is not in the libraries"
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      error "spare cell $name is barred by dont_use ($pattern)"
    }
  }
  return $master
}

set kind_regexp "^([join $spare_kinds |])\[0-9\]*x\[0-9\]+\$"
set masters [dict create]
foreach kind [lsort -unique $spare_mix] {
  if {![regexp $kind_regexp $kind]} {
    error "spare kind $kind is none of $spare_kinds"
  }
  dict set masters $kind [spare_master ${kind}_ASAP7_75t_$spare_flavour]
}
set tie_master [spare_master $spare_tie_cell]
set tie_output {}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}
if {$tie_output eq "" || ![regexp {^TIE(LO|HI)} $spare_tie_cell]} {
  error "$spare_tie_cell is not a tie cell"
}
foreach {name master} [concat $masters [list tie $tie_master]] {
  if {[$master getType] ne "CORE" && [$master getType] ne "CORE_TIEHIGH" && [$master getType] ne "CORE_TIELOW"} {
    error "spare master [$master getName] is of type [$master getType], not a core cell"
  }
}

# LOGIC CELLS
# Counted as sign-off counts them: all cells without buffers, ties, macros and
# physical cells. The scan swap changes no count.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "the design already has spare cells ([$inst getName])"
  }
  if {![regexp {^(BUF|TIE)} [$master getName]]} {
    incr logic_cells
  }
}
set target [expr {round($spare_share * $logic_cells)}]

# LANE COLUMNS
set lanes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $lane_regexp $name -> lane]} {
    error "no lane index in macro name $name"
  }
  set role [expr {[regexp $state_regexp $name] ? "state" : "config"}]
  dict set lanes $lane $role $inst
}
set lane_count [dict size $lanes]
set core [$block getCoreArea]
set columns {}
set macro_bottom [$core yMax]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $lanes $lane state] || ![dict exists $lanes $lane config]} {
    error "lane $lane lacks a macro"
  }
  set state_box [[dict get $lanes $lane state] getBBox]
  set config_box [[dict get $lanes $lane config] getBBox]
  lappend columns [list [$state_box xMin] [$config_box xMax] [$state_box xMax] [$config_box xMin]]
  set macro_bottom [expr {min($macro_bottom, [$state_box yMin], [$config_box yMin])}]
}
lassign $macro_halo halo_x halo_y
set halo_x [dbu $halo_x]
set halo_y [dbu $halo_y]
set keep_out_bottom [expr {$macro_bottom - $halo_y}]

# SHARED AREA
set boundary [lindex $columns $pin_lanes_west 0]
lassign $spare_shared_area shared_width shared_height
set shared_box [list [expr {$boundary - [dbu $shared_width] / 2}] [$core yMin] \
  [expr {$boundary + [dbu $shared_width] / 2}] [expr {[$core yMin] + [dbu $shared_height]}]]
if {[lindex $shared_box 0] < [$core xMin] || [lindex $shared_box 2] > [$core xMax] ||
    [lindex $shared_box 3] > $keep_out_bottom} {
  error "the shared area [box_text $shared_box] does not fit below the macros"
}

# GROUP POINTS
# A lane's groups go up its column from the top of the shared area to the
# core top, one to each equal stretch; below the macros' keep-out they stand
# a quarter of the column in from its west and east edges in turn, between
# the macros in the middle of the channel. The shared groups stand in a row
# across the middle of the shared area.
set groups {}
set low [lindex $shared_box 3]
set span [expr {[$core yMax] - $low}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lindex $columns $lane] west east state_east config_west
  for {set index 0} {$index < $spare_lane_groups} {incr index} {
    set y [expr {$low + round(($index + 0.5) * $span / $spare_lane_groups)}]
    if {$y < $keep_out_bottom} {
      set quarter [expr {$index % 2 == 0 ? 1 : 3}]
      set x [expr {$west + round($quarter * ($east - $west) / 4.0)}]
    } else {
      set x [expr {($state_east + $config_west) / 2}]
    }
    lappend groups [list l${lane}g$index "lane $lane" $x $y]
  }
}
lassign $shared_box shared_x0 shared_y0 shared_x1 shared_y1
for {set index 0} {$index < $spare_shared_groups} {incr index} {
  set x [expr {$shared_x0 + round(($index + 0.5) * ($shared_x1 - $shared_x0) / $spare_shared_groups)}]
  set y [expr {($shared_y0 + $shared_y1) / 2}]
  lappend groups [list s$index shared $x $y]
}
set group_count [llength $groups]
if {$target < $group_count} {
  error "$target spares for $group_count groups"
}

# ROWS AND WHAT STANDS ON THEM
# Each row keeps the stretches taken by fixed cells (taps and endcaps) and by
# the macros with their halo keep-outs, the halo taken on every side.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] ||
      [$box yMax] > [$core yMax]} {
    error "row [$row getName] lies outside the core"
  }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing] [$row getName]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set taken [dict create]
set blockers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blockers [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [$box yMax] [$inst getName]]
  } else {
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
set row_index 0
foreach row $rows {
  set stretches {}
  foreach blocker $blockers {
    if {[overlaps $row $blocker]} {
      lappend stretches [list [lindex $blocker 0] [lindex $blocker 2]]
    }
  }
  dict set taken $row_index $stretches
  incr row_index
}

# The place nearest a point for a cell of one width, as row index and x, or
# {} when no row within reach has room.
proc nearest_place {x y width height} {
  set reach [dbu $::spare_search]
  set best {}
  set row_index -1
  foreach row $::rows {
    incr row_index
    lassign $row row_x0 row_y0 row_x1 row_y1 orient site
    set dy [expr {abs($row_y0 + $height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set stretches [lsort -integer -index 0 [dict get $::taken $row_index]]
    set free_x0 $row_x0
    foreach stretch [concat $stretches [list [list $row_x1 $row_x1]]] {
      lassign $stretch taken_x0 taken_x1
      # A free stretch from free_x0 to taken_x0, in whole sites.
      set low [expr {$row_x0 + int(ceil(double($free_x0 - $row_x0) / $site)) * $site}]
      set high [expr {$row_x0 + int(floor(double(min($taken_x0, $row_x1) - $row_x0) / $site)) * $site - $width}]
      if {$high >= $low} {
        set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
        set cell_x [expr {max($low, min($high, $want))}]
        set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $row_index $cell_x]
        }
      }
      set free_x0 [expr {max($free_x0, $taken_x1)}]
    }
  }
  return [lrange $best 1 2]
}

proc place_spare {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set place [nearest_place $x $y $width [$master getHeight]]
  if {$place eq {}} {
    error "no room for [$inst getName] within $::spare_search um of [microns $x] [microns $y]"
  }
  lassign $place row_index cell_x
  set row [lindex $::rows $row_index]
  $inst setOrient [lindex $row 4]
  $inst setLocation $cell_x [lindex $row 1]
  $inst setPlacementStatus FIRM
  dict lappend ::taken $row_index [list $cell_x [expr {$cell_x + $width}]]
}

# GROUPS
# A group's ties go nearest its point, then its cells around them, so the
# ties stand inside the group. Each tie takes an even share of the group's
# inputs, at most spare_tie_fanout.
set base [expr {$target / $group_count}]
set extra [expr {$target % $group_count}]
set mix_count [dict create]
set place_count [dict create]
set spare_total 0
set tie_total 0
set most_fanout 0
set group_lines {}
foreach group $groups {
  lassign $group group_name place x y
  set size [expr {$base + ([lsearch -exact $groups $group] < $extra ? 1 : 0)}]
  set cells {}
  set inputs {}
  set numbers [dict create]
  for {set index 0} {$index < $size} {incr index} {
    set kind [lindex $spare_mix [expr {$index % [llength $spare_mix]}]]
    set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
    dict set numbers $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block [dict get $masters $kind] "spare_${group_name}_[string tolower $kind]_$number"]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    dict incr mix_count $kind
  }
  set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set ties {}
  set first 0
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "spare_${group_name}_tie_$index"]
    # A net named as its tie cell breaks the parasitics: the SPEF reader takes
    # the net's inner nodes for pins of the instance and loses them.
    set net [odb::dbNet_create $block "spare_${group_name}_tie_${index}_out"]
    [$tie findITerm $tie_output] connect $net
    set share [expr {([llength $inputs] * ($index + 1)) / $tie_count - $first}]
    foreach iterm [lrange $inputs $first [expr {$first + $share - 1}]] {
      $iterm connect $net
    }
    incr first $share
    set most_fanout [expr {max($most_fanout, $share)}]
    lappend ties $tie
  }
  foreach inst [concat $ties $cells] {
    place_spare $inst $x $y
  }
  set box {}
  foreach inst [concat $ties $cells] {
    set cell_box [$inst getBBox]
    if {$box eq {}} {
      set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$cell_box xMin])}] [expr {min([lindex $box 1], [$cell_box yMin])}] \
        [expr {max([lindex $box 2], [$cell_box xMax])}] [expr {max([lindex $box 3], [$cell_box yMax])}]]
    }
  }
  dict incr place_count $place $size
  incr spare_total $size
  incr tie_total $tie_count
  lappend group_lines [format "spare group %-4s %-7s %2d cells %d ties at %.3f %.3f in %s" $group_name $place \
    $size $tie_count [microns $x] [microns $y] [box_text $box]]
}
global_connect

# HOLDS
# Repair would otherwise part the tie nets, giving each spare input a tie cell
# of its own that is placed and not fixed, and could resize or remove spares,
# which drive nothing. dont_touch on the spares and their tie nets, kept in
# the database, holds them as they are through the frozen stages.
set held_nets 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}

# LEGALITY
# Every spare is fixed on a row in the row's orientation, on its sites, inside
# the core, and overlaps no fixed cell, macro keep-out or other spare.
set bad {}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
foreach inst $spares {
  set name [$inst getName]
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  set on_row 0
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 orient site
    if {[$box yMin] == $row_y0 && [$box yMax] == $row_y1 && [$box xMin] >= $row_x0 && [$box xMax] <= $row_x1 &&
        ([$box xMin] - $row_x0) % $site == 0 && [$inst getOrient] eq $orient} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    lappend bad "$name is not on the sites of a row"
  }
  foreach blocker $blockers {
    if {[overlaps $cell $blocker]} {
      lappend bad "$name overlaps [lindex $blocker 4]"
    }
  }
  lappend blockers [concat $cell [list $name]]
}
if {$bad ne {}} {
  error "illegal spares: [join [lrange $bad 0 9] {; }]"
}

# REPORT
set mix_text [join [lmap kind [lsort -unique $spare_mix] {format "%s %d" $kind [dict get $mix_count $kind]}] ", "]
set place_text [join [lmap {place count} $place_count {format "%s %d" $place $count}] ", "]
puts [format "spare target: %s of %d logic cells, %d spares" $spare_share $logic_cells $target]
puts "spare cells: $spare_total in $group_count groups ($mix_text), $spare_flavour flavour"
puts "spare ties: $tie_total $spare_tie_cell, at most $most_fanout inputs each"
puts "spare places: $place_text"
puts "spare shared area: [box_text $shared_box]"
foreach line $group_lines {
  puts $line
}
puts "spare placement: [llength $spares] cells FIRM on free row sites, clear of taps, macros and their halos"
puts "spare holds: dont_touch on [llength $spares] cells and $held_nets tie nets"

set ::layout_dir $::env(STAGE_OUT)
save_stage 3_scan_swap
