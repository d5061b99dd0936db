source [file join [file dirname [info script]] ../../flow/corners.tcl]

set start [setting_from_env ECO_START build/layout/10_eco]
set lane_count [setting_from_env NUM_LANES 5]
set output eco1_edit
set target_register [setting_from_env ECO_TARGET up_color]   ;# two bits, loaded in UP
set flag_register [setting_from_env ECO_FLAG ac_configured]  ;# the configured flag of the same operation
set red_code 2
set gate_masters {0 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L}   ;# by the bit of the red code
set flag_inverter INVx1_ASAP7_75t_L

set_thread_count $thread_count
read_db $start.odb
set block [ord::get_db_block]
set db [ord::get_db]

# REGISTERS BY NAME
# A flop's instance is named after its RTL register, with the suffix that
# synthesis gives its kind (up_color[0]$_DFF_P_).
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.+)\$_[A-Z0-9]+_[A-Z0-9_]*$} $name -> register]} {
    dict set registers $register $inst
  }
}

proc lane_register {lane name} {
  set full "g_lane\[$lane\].u_lane.$name"
  if {![dict exists $::registers $full]} {
    error "ECO: no register $full in $::start"
  }
  set inst [dict get $::registers $full]
  foreach pin {D QN} {
    if {[$inst findITerm $pin] eq "NULL"} {
      error "ECO: $full is a [[$inst getMaster] getName] without pin $pin"
    }
  }
  if {[[$inst getMaster] findMTerm Q] ne "NULL"} {
    error "ECO: $full is a [[$inst getMaster] getName] with pin Q, where a flop with QN alone is expected"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  return $net
}

proc new_cell {master_name name register} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name exists already"
  }
  lappend ::new_cells $inst
  dict set ::cell_registers $inst $register
  return $inst
}

# Every register is found before anything changes.
set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set flag [lane_register $lane $flag_register]
  set bits {}
  foreach bit {0 1} {
    lappend bits [lane_register $lane "$target_register\[$bit\]"]
  }
  lappend lanes $lane $flag $bits
}
if {[dict exists $registers "g_lane\[$lane_count\].u_lane.$flag_register"]} {
  error "ECO: the layout has more than $lane_count lanes"
}
puts "ECO: found $target_register\[1:0\] and $flag_register in each of $lane_count lanes"

# GATES
# A bit that is 1 in the red code is forced high by the inverted flag (QN),
# a bit that is 0 is forced low by the flag itself. The flag is taken from an
# inverter that already hangs on QN, or from a new one.
set new_cells {}
set cell_registers [dict create]
set new_nets {}
foreach {lane flag bits} $lanes {
  set flag_low [[$flag findITerm QN] getNet]
  set flag_high {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
      [$flag_low getITerms]] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set flag_high [[$inst findITerm Y] getNet]
      puts "ECO: lane $lane takes $flag_register from [$inst getName]"
      break
    }
  }
  foreach bit {0 1} register $bits {
    set forced [expr {($red_code >> $bit) & 1}]
    if {!$forced && $flag_high eq {}} {
      set inverter [new_cell $flag_inverter eco1_lane${lane}_${flag_register}_inv $flag]
      set flag_high [new_net eco1_lane${lane}_$flag_register]
      lappend new_nets $flag_high
      [$inverter findITerm A] connect $flag_low
      [$inverter findITerm Y] connect $flag_high
    }
    set name eco1_lane${lane}_${target_register}$bit
    set gate [new_cell [dict get $gate_masters $forced] $name $register]
    set data [$register findITerm D]
    set old [$data getNet]
    set new [new_net ${name}_d]
    lappend new_nets $new
    $data disconnect
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect [expr {$forced ? $flag_low : $flag_high}]
    [$gate findITerm Y] connect $new
    $data connect $new
    puts "ECO: lane $lane bit $bit: [$gate getName] ([[$gate getMaster] getName]) drives [string map {\\ {}} [$register getName]]/D"
  }
}
puts "ECO: [llength $new_cells] cells and [llength $new_nets] nets added"

# PLACEMENT
# Each new cell takes the run of fillers nearest its register that is wide
# enough, and those fillers make way. Every other cell stays where it is.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc filler_runs {} {
  set runs {}
  dict for {y row} $::fillers {
    set run {}
    foreach filler [lsort -integer -index 0 $row] {
      lassign $filler x0 x1 inst
      if {$run ne {} && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 3 end+1 $inst
      } else {
        if {$run ne {}} {
          lappend runs $run
        }
        set run [list $x0 $x1 $y [list $inst]]
      }
    }
    if {$run ne {}} {
      lappend runs $run
    }
  }
  return $runs
}

proc place_in_fillers {inst register} {
  set width [[$inst getMaster] getWidth]
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  lassign [$register getLocation] target_x target_y
  set best {}
  foreach run [filler_runs] {
    lassign $run x0 x1 y insts
    if {$x1 - $x0 < $width} {
      continue
    }
    set x [expr {min(max($target_x, $x0), $x1 - $width)}]
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $insts]
    }
  }
  if {$best eq {}} {
    error "ECO: no free run of fillers for [$inst getName]"
  }
  lassign $best cost x y insts
  set orient [[lindex $insts 0] getOrient]
  set removed 0
  foreach filler $insts {
    set box [$filler getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x} {
      set row [dict get $::fillers $y]
      set index [lsearch -exact -index 2 $row $filler]
      dict set ::fillers $y [lreplace $row $index $index]
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $removed
}

set removed_fillers 0
foreach {lane flag bits} $lanes {
  foreach register [list $flag {*}$bits] {
    foreach inst $new_cells {
      if {[dict get $cell_registers $inst] eq $register} {
        incr removed_fillers [place_in_fillers $inst $register]
      }
    }
  }
}
puts "ECO: $removed_fillers fillers removed to make way"
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set register [dict get $cell_registers $inst]
  lassign [$register getLocation] register_x register_y
  puts [format "ECO: %s placed at %.3f %.3f %s, %.2f um from its register" [$inst getName] [microns $x] [microns $y] \
    [$inst getOrient] [microns [expr {abs($x - $register_x) + abs($y - $register_y)}]]]
}

# V1 BLOCKAGES
set cut_layer [[ord::get_db_tech] findLayer $cell_cut_layer]
set spots 0
foreach inst $new_cells {
  foreach box [cell_cut_blockages $inst] {
    odb::dbObstruction_create $block $cut_layer {*}$box
    incr spots
  }
}
puts "ECO: $spots V1 blockages beside the new cells' own cuts"

# SUPPLIES
global_connect
foreach inst $new_cells {
  $inst setDoNotTouch 1
}

save_stage $output
write_verilog $layout_dir/$output.v
