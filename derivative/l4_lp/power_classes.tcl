source flow/common.tcl

set database [setting_from_env POWER_DATABASE $layout_dir/10_eco.odb]
set class_table [setting_from_env POWER_CLASSES $layout_dir/reports/power_classes.tsv]

read_libraries
read_db $database
read_constraints $sdc_file
set block [ord::get_db_block]

proc is_null {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

# Sign-off's power table writes instance names without the escapes.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# MASTER KINDS
# From the Liberty where it has the master, else from the LEF class.
set master_kinds [dict create]
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::master_kinds $name]} {
    return [dict get $::master_kinds $name]
  }
  set type [$master getType]
  set cell [get_lib_cells -quiet $name]
  if {[$master isBlock]} {
    set kind block
  } elseif {[string match CORE_TIE* $type]} {
    set kind tie
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set kind physical
  } elseif {$cell eq ""} {
    error "no Liberty cell for master $name ($type)"
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_sequential]} {
    set kind sequential
  } else {
    set kind logic
  }
  dict set ::master_kinds $name $kind
  return $kind
}

proc inst_kind {inst} {
  return [master_kind [$inst getMaster]]
}

# A Liberty flag of the pin, such as is_clock or is_register_clock.
proc pin_flag {iterm flag} {
  set cell [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]]
  if {$cell eq ""} {
    return 0
  }
  set pin [get_lib_pins -quiet [get_name $cell]/[[$iterm getMTerm] getName]]
  return [expr {$pin ne "" && [get_property $pin $flag]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![is_null [$iterm getNet]]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_null [$iterm getNet]]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc has_port {net direction} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} {
      return 1
    }
  }
  return 0
}

# PORT BUFFERS
# A port buffer is a buffer on a port's net, before an input or after an
# output. The hold repair may stand between the port and its buffer, so the
# net is followed through hold buffers.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [inst_kind $inst] eq "buffer"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc from_input_port {net} {
  while {![has_port $net INPUT]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_hold_buffer $driver] || [llength [input_nets $driver]] != 1} {
      return 0
    }
    set net [lindex [input_nets $driver] 0]
  }
  return 1
}

proc to_output_port {net} {
  if {[has_port $net OUTPUT]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
      foreach next [output_nets [$iterm getInst]] {
        if {[to_output_port $next]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc is_input_buffer {inst} {
  if {[inst_kind $inst] ne "buffer" || [is_hold_buffer $inst]} {
    return 0
  }
  foreach net [input_nets $inst] {
    if {[from_input_port $net]} {
      return 1
    }
  }
  return 0
}

proc is_output_buffer {inst} {
  if {[inst_kind $inst] ne "buffer" || [is_hold_buffer $inst]} {
    return 0
  }
  foreach net [output_nets $inst] {
    if {[to_output_port $net]} {
      return 1
    }
  }
  return 0
}

# CLOCK NETWORK
# From each clock's source port through buffers, inverters and clock gates
# to the clock pins of registers and macros.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
if {$clock_ports eq {}} {
  error "$sdc_file defines no clock on a port"
}

set clock_cells [dict create]
set clock_sinks 0
set clock_strays {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {[is_null $bterm] || [is_null [$bterm getNet]]} {
    error "clock port $port has no net"
  }
  set pending [list [$bterm getNet]]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [inst_kind $inst]
      if {$kind eq "block" || [pin_flag $iterm is_register_clock]} {
        incr clock_sinks
      } elseif {$kind in {buffer inverter} || ($kind eq "clock_gate" && [pin_flag $iterm is_clock])} {
        if {![dict exists $clock_cells [$inst getName]]} {
          dict set clock_cells [$inst getName] $kind
          lappend pending {*}[output_nets $inst]
        }
      } else {
        lappend clock_strays "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "clock network from [join $clock_ports { and }]: [dict size $clock_cells] cells, $clock_sinks clock pins"
if {$clock_strays ne {}} {
  error "clock reaches [llength $clock_strays] pins that are no clock pins: [lrange $clock_strays 0 9]"
}

# HOLD BUFFERS
# The hold repair names its buffers hold<N>. Each buffer's loads are the first
# pins past it that are not hold buffers, and its chain's driver the first
# pin before it that is not one.
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[inst_kind $inst] eq "block"} {
    return macro
  }
  if {[inst_kind $inst] eq "sequential" && ($pin eq "SI" || ($pin eq "D" && [string match DLL* $master]))} {
    return scan
  }
  if {[is_output_buffer $inst]} {
    return port
  }
  return functional
}

set hold_loads [dict create]
proc hold_load_classes {inst} {
  set name [$inst getName]
  if {[dict exists $::hold_loads $name]} {
    return [dict get $::hold_loads $name]
  }
  set classes {}
  foreach net [output_nets $inst] {
    if {[has_port $net OUTPUT]} {
      lappend classes port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend classes {*}[hold_load_classes [$iterm getInst]]
      } else {
        lappend classes [load_class $iterm]
      }
    }
  }
  set classes [lsort -unique $classes]
  if {$classes eq {}} {
    error "hold buffer [plain_name $inst] drives no load"
  }
  dict set ::hold_loads $name $classes
  return $classes
}

proc hold_driver_is_port {inst} {
  while 1 {
    set nets [input_nets $inst]
    if {[llength $nets] != 1} {
      error "hold buffer [plain_name $inst] has [llength $nets] input nets"
    }
    set net [lindex $nets 0]
    if {[has_port $net INPUT]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "the chain of hold buffer [plain_name $inst] has no driver"
    }
    if {![is_hold_buffer $driver]} {
      return [is_input_buffer $driver]
    }
    set inst $driver
  }
}

proc hold_group {inst} {
  set classes [hold_load_classes $inst]
  if {"macro" in $classes} {
    return "hold buffers, register-file input"
  }
  if {"scan" in $classes} {
    return "hold buffers, scan hop"
  }
  if {"port" in $classes || [hold_driver_is_port $inst]} {
    return "hold buffers, port"
  }
  return "hold buffers, functional"
}

# CLASSES
# In this order, each instance in the first group that takes it.
set rows {}
set counts [dict create]
set mixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set kind [inst_kind $inst]
  if {$kind eq "block"} {
    set group "register files"
    set part macro
  } elseif {[dict exists $clock_cells $name]} {
    set group "clock buffers and clock gates"
    set part [dict get $clock_cells $name]
  } elseif {$kind eq "sequential"} {
    set group "flip-flops"
    set part [expr {[string match DLL* [$master getName]] ? "lockup latch" : "flop"}]
  } elseif {[is_hold_buffer $inst]} {
    set group [hold_group $inst]
    set part [join [hold_load_classes $inst] +]
    if {[llength [hold_load_classes $inst]] > 1} {
      incr mixed
    }
  } elseif {[string match spare_* $name]} {
    set group "spare and tie cells"
    set part [expr {$kind eq "tie" ? "tie" : "spare"}]
  } else {
    set group "other logic"
    if {$kind eq "physical"} {
      set part physical
    } elseif {[string match test_enable_* $name]} {
      set part "test-enable tree"
    } elseif {[is_input_buffer $inst] || [is_output_buffer $inst]} {
      set part "port buffer"
    } else {
      set part rest
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lappend rows [list [plain_name $inst] [$master getName] $group [format %.6f $area] $part]
  dict incr counts $group
}
if {$rows eq {}} {
  error "$database holds no instance"
}

set out [open $class_table w]
puts $out [join {instance master group area_um2 part} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row \t]
}
close $out

foreach group [lsort [dict keys $counts]] {
  puts "class $group: [dict get $counts $group]"
}
puts "hold buffers with loads of more than one class: $mixed"
puts "power classes: [llength $rows] instances of $database in $class_table"
