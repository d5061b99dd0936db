source flow/common.tcl

open_stage 5_scan_stitch
set block [ord::get_db_block]

proc is_null {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

# PLACER'S BUFFERS
# Timing-driven placement leaves buffers and inverter pairs of its own on
# scan_en. They are taken out, and every pin that they fed must be a scan
# flop's or clock gate's SE pin that sees scan_en true.
set port [$block findBTerm scan_en]
if {[is_null $port] || [is_null [$port getNet]]} {
  error "port scan_en has no net"
}
set port_net [$port getNet]

set loads {}
set old_cells {}
set old_nets {}
set pending [list $port_net 0]
while {$pending ne {}} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {[is_null $output] || [llength [$output getBTerms]] > 0} {
        error "[$inst getName] ($master) on scan_en drives no net or a port"
      }
      lappend old_cells $inst
      lappend old_nets $output
      lappend pending $output [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
    } elseif {$pin eq "SE" && ([regexp $scan_cells $master] || [string match ICG* $master])} {
      if {$inverted} {
        error "[$inst getName]/SE sees scan_en inverted"
      }
      lappend loads $iterm
    } else {
      error "scan_en reaches [$inst getName]/$pin ($master), which is no SE pin"
    }
  }
}
if {$loads eq {}} {
  error "scan_en drives no SE pins"
}

foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "test enable: [llength $loads] SE pins, [llength $old_cells] buffers of the placer removed"

# GROUPS BY LOCATION
# Cuts a list of {pin x y} across its longer side until each part has at most
# count members and a box of at most spread half perimeter. The cut falls
# where both sides fill their groups evenly, so that leaves come out near full.
proc split_groups {items count spread} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $items]
  if {$size <= $count && $width + $height <= $spread || $size == 1} {
    return [list $items]
  }
  set parts [expr {max(2, ($size + $count - 1) / $count)}]
  set cut [expr {max(1, min($size - 1, round(double($size) * ($parts / 2) / $parts)))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $count $spread] \
                 [split_groups [lrange $sorted $cut end] $count $spread]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round(double($x) / [llength $items])}] [expr {round(double($y) / [llength $items])}]]
}

# A buffer's centre is kept inside the core and pushed out of macros to the
# nearest side, which detailed placement would otherwise have to do far from
# the loads.
proc buffer_location {master x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $half_width}]
    set x1 [expr {[$box xMax] + $half_width}]
    set y0 [expr {[$box yMin] - $half_height}]
    set y1 [expr {[$box yMax] + $half_height}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set x [expr {max([$core xMin] + $half_width, min([$core xMax] - $half_width, $x))}]
  set y [expr {max([$core yMin] + $half_height, min([$core yMax] - $half_height, $y))}]
  return [list [expr {$x - $half_width}] [expr {$y - $half_height}]]
}

proc add_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {[is_null $master]} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[buffer_location $master $x $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# LOADS
if {$test_enable_branch_fanout < 2 || $test_enable_root_fanout < 1} {
  error "branch fanout $test_enable_branch_fanout or root fanout $test_enable_root_fanout joins nothing"
}
set nodes {}
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  lappend nodes [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level_name leaf
set level_buffer $test_enable_leaf_buffer
set level_fanout $test_enable_leaf_fanout
set level_spread [dbu $test_enable_leaf_spread]
set levels {}
set tree_cells {}
set branches 0

# LEAVES AND BRANCHES
# Each level above the leaves joins the one below without a spread bound,
# until the root can drive what is left.
while {1} {
  set groups [split_groups $nodes $level_fanout $level_spread]
  set next {}
  set level_cells {}
  foreach group $groups {
    if {$level_name eq "leaf"} {
      set name test_enable_leaf_[llength $next]
    } else {
      set name test_enable_branch_$branches
      incr branches
    }
    set inst [add_buffer $level_buffer $name {*}[centroid $group]]
    set output [[$inst findITerm Y] getNet]
    foreach node $group {
      [lindex $node 0] connect $output
    }
    lappend tree_cells $inst
    lappend level_cells $inst
    set box [$inst getBBox]
    lappend next [list [$inst findITerm A] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set fanouts [lmap group $groups {llength $group}]
  lappend levels [list $level_name $level_buffer $level_cells \
    [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts]]
  set nodes $next
  if {[llength $nodes] <= $test_enable_root_fanout} {
    break
  }
  set level_name branch
  set level_buffer $test_enable_branch_buffer
  set level_fanout $test_enable_branch_fanout
  set level_spread [expr {[[$block getCoreArea] dx] + [[$block getCoreArea] dy]}]
}

# ROOT
set port_box [$port getBBox]
set root [add_buffer $test_enable_root_buffer test_enable_root \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + [dbu 1.0]}]]
[$root findITerm A] connect $port_net
foreach node $nodes {
  [lindex $node 0] connect [[$root findITerm Y] getNet]
}
lappend tree_cells $root
lappend levels [list root $test_enable_root_buffer [list $root] [llength $nodes] [llength $nodes]]

# Repair would otherwise rebuffer the tree's nets and resize its cells, as it
# did to scan_en in release 1.0. The mark is kept in the database.
$port_net setDoNotTouch 1
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
global_connect

# SLEW AND DELAY
# The functional constraints hold scan_en at 0. The case is lifted before the
# estimate, which gives nets under a constant no wire at all.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set port_late [get_property [get_ports scan_en] arrival_max]
set port_early [get_property [get_ports scan_en] arrival_min]

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  return $slew
}

# LEVELS
set largest_fanout 0
set worst_slew 0
foreach level [lreverse $levels] {
  lassign $level name master cells low high
  set slew 0
  foreach inst $cells {
    set slew [expr {max($slew, [pin_slew [get_pins [$inst getName]/A]])}]
  }
  puts [format "test enable: %s level, %d x %s, fanout %d to %d, input slew %.1f ps" \
    $name [llength $cells] $master $low $high $slew]
  set largest_fanout [expr {max($largest_fanout, $high)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
}
puts "test enable: [llength $tree_cells] buffers, largest fanout $largest_fanout"

# SE PINS
set load_slew 0
set load_pin {}
set latest 0
set earliest 1e9
set timed 0
foreach pin [get_pins -of_objects [get_nets test_enable_leaf_*_y]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [pin_slew $pin]
  if {$slew > $load_slew} {
    set load_slew $slew
    set load_pin [get_full_name $pin]
  }
  set latest [expr {max($latest, [get_property $pin arrival_max] - $port_late)}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min] - $port_early)}]
  incr timed
}
if {$timed != [llength $loads]} {
  error "$timed SE pins timed of [llength $loads]"
}
set worst_slew [expr {max($worst_slew, $load_slew)}]
puts [format "test enable: worst slew %.1f ps at SE pins (%s), %.1f ps in the tree" $load_slew $load_pin $worst_slew]
puts [format "test enable: insertion delay %.1f to %.1f ps from the port to SE pins" $earliest $latest]
if {$worst_slew > $test_enable_slew_limit} {
  error [format "worst slew %.1f ps is over the limit of %.1f ps" $worst_slew $test_enable_slew_limit]
}

set layout_dir $env(STAGE_OUT)
save_stage 5_scan_stitch
