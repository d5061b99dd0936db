source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  foreach {suffix flavour} $::vt_names {
    foreach group $::lib_groups {
      set pattern asap7sc7p5t_${group}_${flavour}_${::lib_corner}_nldm_*.lib*
      set files [glob -nocomplain $::platform_dir/lib/NLDM/$pattern]
      if {[llength $files] != 1} {
        error "expected one Liberty file for $pattern, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $::macro_lib
}

proc bar_cells {} {
  set barred $::dont_use
  foreach {suffix flavour} $::vt_names {
    if {[lsearch -exact $::repair_vts $suffix] < 0} {
      lappend barred *_ASAP7_75t_$suffix
    }
  }
  set_dont_use $barred
}

# CONSTRAINTS
# While the constraints are read, an object query that matches nothing is an
# error and not a warning, so that no constraint is silently lost.
proc read_constraints {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename $command ::loose_$command
    proc $command {args} [format {
      set result [::loose_%1$s {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint matches nothing: %1$s $args"
      }
      return $result
    } $command]
  }
  set failed [catch {read_sdc $file} message options]
  foreach command $commands {
    rename $command {}
    rename ::loose_$command $command
  }
  if {$failed} {
    return -options $options $message
  }
}

# Every endpoint is constrained and every clock reaches its registers.
proc check_constraints {report_file} {
  check_setup -verbose > $report_file
  if {[file size $report_file] > 0} {
    error "constraint gaps, see $report_file"
  }
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supplies {} {
  set block [ord::get_db_block]
  set bad {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || $net eq "" || [$net getName] ne $want} {
        lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$bad ne {}} {
    error "[llength $bad] supply pins not on their supply net: [lrange $bad 0 9]"
  }
}

# Each macro is fixed, inside the core, in the orientation of its role, and
# overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set bad {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend bad "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "$name lies outside the core"
    }
    set orient [expr {[regexp $::state_regexp $name] ? $::state_orient : $::config_orient}]
    if {[$inst getOrient] ne $orient} {
      lappend bad "$name is [$inst getOrient], not $orient"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend bad "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$boxes eq {}} {
    error "no macros found"
  }
  if {$bad ne {}} {
    error "illegal macros: [join $bad {; }]"
  }
}

# TRACK SHARE
# A track counts as taken where a wire of least width on it would overlap a
# strap or break the spacing that the strap's width demands.
proc check_grid_share {report_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set report [open $report_file w]
  set core [$block getCoreArea]
  set over_limit {}
  foreach layer_name $::strap_layers {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    if {$vertical} {
      set tracks [$grid getGridX]
      set low [$core xMin]
      set high [$core xMax]
    } else {
      set tracks [$grid getGridY]
      set low [$core yMin]
      set high [$core yMax]
    }
    set straps {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
            continue
          }
          set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
          set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
          if {$length < $width} {
            continue
          }
          set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
          lappend straps [list $centre $width]
        }
      }
    }
    set half_wire [expr {[$layer getWidth] / 2.0}]
    set total 0
    set covered 0
    set taken 0
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      incr total
      set is_covered 0
      set is_taken 0
      foreach strap [lsort -unique $straps] {
        lassign $strap centre width
        set distance [expr {abs($track - $centre)}]
        if {$distance <= $width / 2.0} {
          set is_covered 1
        }
        if {$distance < $width / 2.0 + [$layer getSpacing $width] + $half_wire} {
          set is_taken 1
        }
      }
      incr covered $is_covered
      incr taken $is_taken
    }
    set share [expr {double($taken) / $total}]
    set line [format "%s straps %d tracks %d under metal %d (%.1f%%) taken %d (%.1f%%) limit %.0f%%" \
      $layer_name [llength [lsort -unique $straps]] $total $covered [expr {100.0 * $covered / $total}] \
      $taken [expr {100.0 * $share}] [expr {100.0 * $::grid_share_limit}]]
    puts $line
    puts $report $line
    if {$share > $::grid_share_limit} {
      lappend over_limit $layer_name
    }
  }
  close $report
  if {$over_limit ne {}} {
    error "grid takes more than its share of tracks on $over_limit"
  }
}

proc open_stage {previous} {
  set_thread_count $::thread_count
  read_libraries
  read_db $::layout_dir/$previous.odb
  read_constraints $::sdc_file
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  bar_cells
}

proc save_stage {name} {
  check_macros
  if {$name ne "1_floorplan"} {
    check_supplies
  }
  file mkdir $::layout_dir
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CUTS BESIDE THE CELLS' OWN V1
proc placed_box {inst box} {
  lassign $box x0 y0 x1 y1
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 {}
    MY {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    MX {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {
      error "[$inst getName] has orientation [$inst getOrient]"
    }
  }
  set left [[$inst getBBox] xMin]
  set bottom [[$inst getBBox] yMin]
  return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
}

proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A master's own V1 cuts and the M1 shapes of its signal pins; most masters have no cuts.
# The answer is kept for each master.
set ::master_cell_cuts_seen [dict create]
proc master_cell_cuts {master} {
  if {[dict exists $::master_cell_cuts_seen $master]} {
    return [dict get $::master_cell_cuts_seen $master]
  }
  set cut_layer [[ord::get_db_tech] findLayer $::cell_cut_layer]
  set pin_layer [$cut_layer getLowerLayer]
  set cuts {}
  set pins {}
  foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $cut_layer} {
          lappend cuts [box_corners $box]
        } elseif {$signal && [$box getTechLayer] eq $pin_layer} {
          lappend pins [box_corners $box]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $cut_layer} {
      lappend cuts [box_corners $box]
    }
  }
  dict set ::master_cell_cuts_seen $master [list $cuts $pins]
  return [list $cuts $pins]
}

# The V1 blockages that one placed cell needs on the M2 tracks over its pins,
# beside its own cuts, as boxes.
proc cell_cut_blockages {inst} {
  lassign [master_cell_cuts [$inst getMaster]] master_cuts pins
  if {[llength $master_cuts] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set cut_layer [[ord::get_db_tech] findLayer $::cell_cut_layer]
  set cut [$cut_layer getWidth]
  set half [expr {$cut / 2}]
  set reach [dbu $::cell_cut_corner]
  set track_ys [lsort -integer [[$block findTrackGrid [$cut_layer getUpperLayer]] getGridY]]
  set cuts [lmap box $master_cuts {placed_box $inst $box}]
  set blockages {}
  foreach pin $pins {
    lassign [placed_box $inst $pin] pin_x0 pin_y0 pin_x1 pin_y1
    if {$pin_x1 - $pin_x0 < $cut} {
      continue
    }
    foreach y $track_ys {
      if {$y - $half < $pin_y0 || $y + $half > $pin_y1} {
        continue
      }
      foreach box $cuts {
        lassign $box cut_x0 cut_y0 cut_x1 cut_y1
        set center_x [expr {($cut_x0 + $cut_x1) / 2}]
        set offset_y [expr {abs($y - ($cut_y0 + $cut_y1) / 2)}]
        # Cuts on one track only must not overlap; the LEF spacing holds the rest.
        if {$offset_y < $cut} {
          set span [expr {$cut - 1}]
        } elseif {$offset_y - $cut < $reach} {
          set gap_y [expr {$offset_y - $cut}]
          set span [expr {$cut + int(ceil(sqrt($reach * $reach - $gap_y * $gap_y))) - 1}]
        } else {
          continue
        }
        set low [expr {max($pin_x0 + $half, $center_x - $span)}]
        set high [expr {min($pin_x1 - $half, $center_x + $span)}]
        if {$low > $high || ($low == $center_x && $high == $center_x)} {
          continue
        }
        lappend blockages [list [expr {$low - $half}] [expr {$y - $half}] [expr {$high + $half}] [expr {$y + $half}]]
      }
    }
  }
  return $blockages
}
