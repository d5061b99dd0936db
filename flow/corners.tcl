source [file join [file dirname [info script]] common.tcl]

# The macro has a typical view only, and it stands in at both corners.
proc corner_liberty_files {lib_corner} {
  set files {}
  foreach {suffix flavour} $::vt_names {
    foreach group $::lib_groups {
      set pattern asap7sc7p5t_${group}_${flavour}_${lib_corner}_nldm_*.lib*
      # The kit holds a later copy of one fast RVT file; the platform's lists name the earlier.
      set found [lsort [glob -nocomplain $::platform_dir/lib/NLDM/$pattern]]
      if {[llength $found] == 0} {
        error "no Liberty file for $pattern"
      }
      lappend files [lindex $found 0]
    }
  }
  lappend files $::macro_lib
  return $files
}

proc read_corner_libraries {} {
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner lib_corner} $::timing_corners {
    foreach file [corner_liberty_files $lib_corner] {
      read_liberty -corner $corner $file
    }
  }
}

# After the tree the port budgets count from the registers' mean clock arrival,
# which the constraints find only with clock_tree_built set.
proc open_corners {previous {tree_built 1}} {
  set_thread_count $::thread_count
  read_corner_libraries
  read_db $::layout_dir/$previous.odb
  set ::clock_tree_built $tree_built
  read_constraints $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  # Clock wires are estimated as the trunk layer's, not as the platform's slower average.
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  bar_cells
}

proc slack_line {stage} {
  set line "worst slack, $stage:"
  foreach {check side} {setup max hold min} {
    foreach corner [dict keys $::timing_corners] {
      set scene [sta::find_scene $corner]
      append line [format " %s %s WNS %.1f TNS %.1f," $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return [string trimright $line ,]
}

# CLOCK ARRIVAL
# A sink's arrival is the mean of its early and late arrival at a corner, in ps.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::macro_master} {
      lappend sinks $pin register
    }
  }
  foreach inst [get_cells -quiet -filter "ref_name == $::macro_master" *] {
    foreach name $::macro_clock_pins {
      lappend sinks [get_pins [get_full_name $inst]/$name] macro
    }
  }
  return $sinks
}

proc is_crossing {clock name} {
  if {![dict exists $::crossing_registers $clock]} {
    return 0
  }
  return [string match [dict get $::crossing_registers $clock] $name]
}

# Mean arrival at the crossing registers of one clock.
proc crossing_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach {pin kind} [clock_sinks $clock] {
    if {$kind eq "register" && [is_crossing $clock [get_full_name $pin]]} {
      set times [clock_arrival $pin $clock $corner]
      if {$times ne {}} {
        set total [expr {$total + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no crossing registers of $clock reached at $corner"
  }
  return [expr {$total / $count}]
}

proc write_clock_arrivals {file_name} {
  set out [open $file_name w]
  puts $out [join {clock corner kind crossing early_ps late_ps pin} \t]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach {pin kind} [clock_sinks $clock] {
      set name [get_full_name $pin]
      foreach corner [dict keys $::timing_corners] {
        set times [clock_arrival $pin $clock $corner]
        if {$times ne {}} {
          puts $out [join [list $clock $corner $kind [is_crossing $clock $name] {*}$times $name] \t]
        }
      }
    }
  }
  close $out
}

# Worst setup and hold slack over the corners, in ps.
proc worst_slacks {} {
  set setup {}
  set hold {}
  foreach corner [dict keys $::timing_corners] {
    set scene [sta::find_scene $corner]
    lappend setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    lappend hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

proc margins_missed {} {
  lassign [worst_slacks] setup hold
  return [expr {$setup < $::setup_margin || $hold < $::hold_margin}]
}
