source [file join [file dirname [info script]] corners.tcl]

set views_dir [setting_from_env VIEWS_DIR build/views]
set corner [setting_from_env VIEW_CORNER ss]
set model_lib [setting_from_env VIEW_MODEL $views_dir/${top_module}_$corner.lib]
set block_sdc [setting_from_env VIEW_SDC $views_dir/${top_module}_func.sdc]
set work_dir [setting_from_env VIEW_WORK $views_dir/work]
set table_file [setting_from_env VIEW_TABLE $work_dir/compare_$corner.tsv]
file mkdir $work_dir

# TOP
# The top holds the block twice: u_model as its Liberty model and LEF
# abstract, u_routed as the routed netlist with its own SPEF. The netlist's
# module is renamed, since a Verilog module would stand in for the cell of
# that name.
set in [open $views_dir/$top_module.v]
set netlist [read $in]
close $in
if {![regsub "^module $top_module \\(" $netlist "module ${top_module}_routed (" netlist]} {
  error "$views_dir/$top_module.v does not begin with module $top_module"
}
set out [open $work_dir/${top_module}_routed.v w]
puts -nonewline $out $netlist
close $out

set ports {}
foreach line [split $netlist \n] {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range msb lsb name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  }
}
set out [open $work_dir/views_top.v w]
puts $out "module views_top ([join [concat {*}[lmap port $ports {list m_[lindex $port 2] r_[lindex $port 2]}]] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $out "  $direction $range m_$name;"
  puts $out "  $direction $range r_$name;"
}
foreach {instance master prefix} [list u_model $top_module m_ u_routed ${top_module}_routed r_] {
  set connections [lmap port $ports {format ".%s(%s%s)" [lindex $port 2] $prefix [lindex $port 2]}]
  puts $out "  $master $instance ([join $connections {, }]);"
}
puts $out "endmodule"
close $out

# Each top net joins its port to the block's pin by 1 mohm. Without them the
# block's port nets, which start at the instance's pins, are not joined to
# their drivers, and the routed copy loses their wires.
set out [open $work_dir/views_top.spef w]
puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"views_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $out "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach port $ports {
  lassign $port direction range name
  set bits [list $name]
  if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  set port_io [expr {$direction eq "input" ? "I" : "O"}]
  set pin_io [expr {$direction eq "input" ? "O" : "I"}]
  foreach bit $bits {
    foreach {instance prefix} {u_model m_ u_routed r_} {
      puts $out "*D_NET $prefix$bit 0\n*CONN\n*P $prefix$bit $port_io\n*I $instance:$bit $pin_io"
      puts $out "*RES\n1 $prefix$bit $instance:$bit 0.001\n*END\n"
    }
  }
}
close $out

set timing_corners [list $corner [string toupper $corner]]
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef $views_dir/$top_module.lef]] {
  read_lef $lef
}
read_corner_libraries
read_liberty -corner $corner $model_lib
read_verilog $work_dir/${top_module}_routed.v
read_verilog $work_dir/views_top.v
link_design -hier views_top
read_spef -path u_routed $views_dir/${top_module}_$corner.spef
read_spef $work_dir/views_top.spef

# CONSTRAINTS
# The block's own constraints are applied to both copies: clocks, derates,
# drivers, loads and case analysis as written, each port delay at 0 against
# the clock at the top port, and no uncertainty, so that every difference in
# slack is a difference of the block's arcs.
set in [open $block_sdc]
set constraints [split [read $in] \n]
close $in
proc both {names} {
  return [concat {*}[lmap name $names {list m_$name r_$name}]]
}
set port_clock {}
set clock_ports {}
foreach line $constraints {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{([^\}]+)\}\]} $line -> clock period port]} {
    create_clock -name $clock -period $period [get_ports [both $port]]
    dict set clock_ports $clock $port
  } elseif {[regexp {^set_timing_derate } $line]} {
    eval $line
  } elseif {[regexp {^(set_driving_cell|set_load|set_case_analysis) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command options port]} {
    eval $command $options {[get_ports [both $port]]}
  } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] (-min|-max) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock side port]} {
    set_${direction}_delay 0 -clock $clock $side -add_delay [get_ports [both $port]]
    dict set port_clock $port $clock
  }
}
set_propagated_clock [all_clocks]
if {[dict size $port_clock] == 0} {
  error "no port delays found in $block_sdc"
}

# ARCS
# Worst slack of each port's paths, for each check and edge, in both copies.
proc worst_slack {prefix port direction side edge} {
  set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set ends [find_timing_paths $option [get_ports $prefix$port] -path_delay $side -group_path_count 1]
  if {$ends eq {}} {
    return -
  }
  return [format %.2f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}
set table [open $table_file w]
puts $table [join {corner port direction check edge model_ps flat_ps} \t]
foreach port [lsort -dictionary [dict keys $port_clock]] {
  set direction [get_property [get_ports m_$port] direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    } else {
      set check [expr {$side eq "max" ? "delay_max" : "delay_min"}]
    }
    foreach edge {rise fall} {
      puts $table [join [list $corner $port $direction $check $edge \
        [worst_slack m_ $port $direction $side $edge] [worst_slack r_ $port $direction $side $edge]] \t]
    }
  }
}

# LATENCY
# Clock arrival at the routed copy's flops, and the slew at the model's clock pin.
dict for {clock port} $clock_ports {
  set early {}
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[string match u_routed/* [get_full_name $pin]] &&
        [get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {$early eq {}} {
    error "no flop of the routed copy is clocked by $clock"
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
  puts [format "compare latency %s %s: model pin slew %.2f ps, flat early %.2f mean %.2f late %.2f ps over %d flops" \
    $clock $port [get_property [get_pins u_model/$port] slew_max_rise] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] [llength $early]]
}
close $table
puts "compare $corner: [llength [dict keys $port_clock]] ports, table $table_file"
