source [file join [file dirname [info script]] ../../flow/corners.tcl]
source [file join [file dirname [info script]] wires.tcl]

set start [setting_from_env ECO_START build/l4/layout/10_eco]
set spare_list [setting_from_env SPARE_LIST build/l4/views/mtr_spares.tsv]
set lane_count [setting_from_env NUM_LANES 4]
set output eco2_edit
set record_file $layout_dir/eco2_spares.tsv
set touched_file $layout_dir/eco2_touched.txt
set aware_register [setting_from_env ECO_AWARE ac_aware]
set result_register [setting_from_env ECO_RESULT {up_color[1]}]
set select_source [setting_from_env ECO_SELECT m2_color]   ;# input color of the operation entering AC
set result_source [setting_from_env ECO_RESULT_COLOR ac_color]   ;# input color of the operation in AC
set eco_top_layer [setting_from_env ECO_TOP_LAYER M4]

# Cells that one lane takes from one spare group, by kind: an inverter and
# an OAI21 force ac_aware, two NOR2 and an inverter clear up_color[1].
set lane_kinds {INVx2 2 OAI21x1 1 NOR2x1 2}

set_thread_count $thread_count
read_db $start.odb
set block [ord::get_db_block]

# REGISTERS BY NAME
# A flop's instance is named after its RTL register, with the suffix that
# synthesis gives its kind (up_color[1]$_SDFF_PP1_).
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
    if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "ECO: $full is a [[$inst getMaster] getName] without a net on pin $pin"
    }
  }
  if {[[$inst getMaster] findMTerm Q] ne "NULL"} {
    error "ECO: $full is a [[$inst getMaster] getName] with pin Q, where a flop with QN alone is expected"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Every register is found before anything changes.
set lanes [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set found [dict create]
  foreach {role name} [list aware $aware_register result $result_register \
      select1 "$select_source\[1\]" select0 "$select_source\[0\]" \
      color1 "$result_source\[1\]" color0 "$result_source\[0\]"] {
    dict set found $role [lane_register $lane $name]
  }
  dict set lanes $lane $found
}
if {[dict exists $registers "g_lane\[$lane_count\].u_lane.$aware_register"]} {
  error "ECO: the layout has more than $lane_count lanes"
}
puts "ECO: found $aware_register, $result_register, $select_source\[1:0\] and $result_source\[1:0\] in each of $lane_count lanes"

# SPARE LIST
set channel [open $spare_list]
set spares [dict create]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line] || [string match name\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    error "ECO: unreadable line in $spare_list: $line"
  }
  lassign $fields name cell x y orient status group area
  dict set spares $name [list cell $cell x $x y $y group $group]
}
close $channel
if {[dict size $spares] == 0} {
  error "ECO: $spare_list lists no spare"
}

# A spare is free while every input is on a tie net and its output is open.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![tie_net $net]} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# SPARE GROUPS
# Each lane takes the group of its own column whose centre lies nearest the
# middle of the six registers that the edit joins, among groups that still
# hold the kinds it needs.
set group_cells [dict create]
dict for {name fields} $spares {
  set kind [regsub {_ASAP7_75t_.*$} [dict get $fields cell] {}]
  if {[string match TIE* $kind]} {
    continue
  }
  dict lappend group_cells [dict get $fields group] $name
}

proc group_centre {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    set x [expr {$x + [dict get $::spares $name x]}]
    set y [expr {$y + [dict get $::spares $name y]}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc register_centre {found} {
  set x 0.0
  set y 0.0
  dict for {role inst} $found {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + [microns $inst_x]}]
    set y [expr {$y + [microns $inst_y]}]
  }
  return [list [expr {$x / [dict size $found]}] [expr {$y / [dict size $found]}]]
}

proc take_spares {group} {
  set taken [dict create]
  foreach {kind count} $::lane_kinds {
    set names [lsort -dictionary [lsearch -all -inline [dict get $::group_cells $group] "spare_${group}_[string tolower $kind]_*"]]
    set usable {}
    foreach name $names {
      if {[dict exists $::used $name]} {
        continue
      }
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: spare $name of $::spare_list is not in $::start"
      }
      if {[[$inst getMaster] getName] ne [dict get $::spares $name cell]} {
        error "ECO: spare $name is a [[$inst getMaster] getName], the list says [dict get $::spares $name cell]"
      }
      if {[spare_is_free $inst]} {
        lappend usable $inst
      }
    }
    if {[llength $usable] < $count} {
      return {}
    }
    dict set taken $kind [lrange $usable 0 [expr {$count - 1}]]
  }
  return $taken
}

set used [dict create]
set choices [dict create]
dict for {lane found} $lanes {
  lassign [register_centre $found] register_x register_y
  set ranked {}
  foreach group [dict keys $group_cells] {
    if {![string match l${lane}g* $group]} {
      continue
    }
    lassign [group_centre [dict get $group_cells $group]] group_x group_y
    lappend ranked [list [expr {abs($group_x - $register_x) + abs($group_y - $register_y)}] $group]
  }
  if {$ranked eq {}} {
    error "ECO: $spare_list has no spare group in lane $lane"
  }
  set chosen {}
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance group
    set taken [take_spares $group]
    if {$taken ne {}} {
      set chosen [list $group $distance $taken]
      break
    }
  }
  if {$chosen eq {}} {
    error "ECO: no spare group of lane $lane holds [dict keys $lane_kinds] free"
  }
  lassign $chosen group distance taken
  dict for {kind insts} $taken {
    foreach inst $insts {
      dict set used [$inst getName] $lane
    }
  }
  dict set choices $lane [list $group $taken]
  puts [format "ECO: lane %d takes group %s, %.1f um from the middle of its registers at %.1f %.1f" \
    $lane $group $distance $register_x $register_y]
}

# TAPS
# A register's value is taken from its QN net or from a buffer behind it,
# whichever lies nearest the lane's spares with no wire above the ECO's top
# layer, so that the wires above keep their shapes.
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [microns $x] [microns $y]]
    }
  }
  error "ECO: net [$net getName] has no driver"
}

proc register_tap {register group} {
  lassign [group_centre [dict get $::group_cells $group]] group_x group_y
  set candidates [list [pin_net $register QN]]
  set best {}
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set net [lindex $candidates $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend candidates [$output getNet]
          }
        }
      }
    }
    if {[wire_level $net] > $::top_level} {
      continue
    }
    lassign [driver_point $net] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set name [string map {\\ {}} [$register getName]]
  if {$best eq {}} {
    set net [lindex $candidates 0]
    puts "ECO: $name has no tap with wire on $::eco_top_layer and below, so its QN net [$net getName] is taken"
    return $net
  }
  lassign $best distance net
  puts [format "ECO: %s taken from net %s, %.1f um from group %s" $name [$net getName] $distance $group]
  return $net
}

# RELEASE
# The spare stage left dont_touch on every spare and tie net. It comes off
# the chosen spares and the tie nets that they leave, and nowhere else.
set left_ties [dict create]
dict for {name lane} $used {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      $net setDoNotTouch 0
      dict set left_ties [$net getName] $net
      $iterm disconnect
    }
  }
}
puts "ECO: dont_touch cleared on [dict size $used] spares and [dict size $left_ties] tie nets"

# CONNECTIONS
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  dict set ::touched $name new
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] logic
  }
  lappend ::record [list [$inst getName] [[$inst getMaster] getName] [dict get $::spares [$inst getName] group] \
    $pin [$net getName]]
}

set touched [dict create]
set record {}
dict for {lane found} $lanes {
  lassign [dict get $choices $lane] group taken
  lassign [dict get $taken INVx2] aware_inverter result_inverter
  set forcing [lindex [dict get $taken OAI21x1] 0]
  lassign [dict get $taken NOR2x1] exempt_gate clearing
  set prefix eco2_l$lane

  # ac_aware <= m2_aware | (m2_color == 3), with m2_color from its QN
  set aware [dict get $found aware]
  set aware_data [pin_net $aware D]
  set aware_low [new_net ${prefix}_aware_n]
  join_pin $aware_inverter A $aware_data
  join_pin $aware_inverter Y $aware_low
  join_pin $forcing A1 [register_tap [dict get $found select1] $group]
  join_pin $forcing A2 [register_tap [dict get $found select0] $group]
  join_pin $forcing B $aware_low
  set aware_next [new_net ${prefix}_ac_aware_d]
  join_pin $forcing Y $aware_next
  [$aware findITerm D] disconnect
  [$aware findITerm D] connect $aware_next

  # up_color[1] <= result[1] & (ac_color != 3), with ac_color from its QN
  set result [dict get $found result]
  set result_data [pin_net $result D]
  set exempt [new_net ${prefix}_exempt]
  join_pin $exempt_gate A [register_tap [dict get $found color1] $group]
  join_pin $exempt_gate B [register_tap [dict get $found color0] $group]
  join_pin $exempt_gate Y $exempt
  set result_low [new_net ${prefix}_result_n]
  join_pin $result_inverter A $result_data
  join_pin $result_inverter Y $result_low
  join_pin $clearing A $exempt
  join_pin $clearing B $result_low
  set result_next [new_net ${prefix}_up_color1_d]
  join_pin $clearing Y $result_next
  [$result findITerm D] disconnect
  [$result findITerm D] connect $result_next

  puts "ECO: lane $lane: [$forcing getName] drives [string map {\\ {}} [$aware getName]]/D,\
    [$clearing getName] drives [string map {\\ {}} [$result getName]]/D"
}
dict for {name net} $left_ties {
  dict set touched $name tie
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts "ECO: tie net $name keeps $loads spare inputs"
}

# RECORD
set out [open $record_file w]
puts $out [join {name cell group pin net} \t]
foreach row [lsort -dictionary $record] {
  puts $out [join $row \t]
}
close $out
set out [open $touched_file w]
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $out "$name\t[dict get $touched $name]"
}
close $out
puts "ECO: [dict size $used] spares joined, [llength $record] pins moved, [dict size $touched] nets touched"

save_stage $output
write_verilog $layout_dir/$output.v
