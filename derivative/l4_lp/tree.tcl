source [file join [file dirname [info script]] corners.tcl]

open_corners 6_place_repair 0
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement
puts [slack_line "before the tree, ideal clocks"]

proc is_null {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

proc driver_of {net} {
  if {[is_null $net]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean arrival of a clock at its registers at one corner, in ps.
proc register_mean {clock corner} {
  set total 0.0
  set count 0
  foreach {pin kind} [clock_sinks $clock] {
    if {$kind eq "register"} {
      set times [clock_arrival $pin $clock $corner]
      if {$times ne {}} {
        set total [expr {$total + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "$clock reaches no register at $corner"
  }
  return [expr {$total / $count}]
}

proc pin_arrival {pin clock corner} {
  set times [clock_arrival $pin $clock $corner]
  if {$times eq {}} {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# PORT BUFFERS
# Every port meets a buffer first, and clock ports get theirs from the tree.
# buffer_ports leaves out inputs under case analysis (scan_en), so those get
# one by hand.
buffer_ports -inputs -outputs
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name [$port getName]_port -net_name [$port getName]_port
      break
    }
  }
}
detailed_placement
estimate_parasitics -placement

# CLOCK GATES AMONG THEIR REGISTERS
# A gate left where placement put it can sit far from the registers that it
# clocks, and its subtree then starts with a long wire.
if {$clock_gates_among_registers} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    incr moved
  }
  detailed_placement
  estimate_parasitics -placement
  puts "clock gates placed among their registers: $moved"
}

# TREES
set tree_options [list -buf_list $tree_buffers -root_buf $clock_root -max_skew $clock_max_skew -no_inverters]
if {$tree_max_slew > 0} {
  lappend tree_options -max_slew $tree_max_slew
}
if {$tree_cluster_size > 0} {
  lappend tree_options -sink_clustering_size $tree_cluster_size
}
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        puts "macro clock [$inst getName]/$pin on [[$iterm getInst] getName]"
      }
    }
  }
}

# REGISTER FILES CLOCKED EARLIER
# Each macro clock pin moves to the input net of the buffer that drives it,
# one level at a time, while its arrival stays inside the window at both
# corners. A buffer left without loads is removed.
if {$macro_clock_advance} {
  set window [expr {$clock_skew_limit / 2.0 - $macro_clock_guard}]
  set means {}
  foreach corner [dict keys $timing_corners] {
    dict set means $corner [register_mean clk $corner]
  }
  set removed 0
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  foreach inst $macros {
    foreach pin_name $macro_clock_pins {
      set iterm [$inst findITerm $pin_name]
      set pin [get_pins [$inst getName]/$pin_name]
      set levels 0
      while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        set upper [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upper
        estimate_parasitics -placement
        set inside 1
        foreach corner [dict keys $timing_corners] {
          set offset [expr {[pin_arrival $pin clk $corner] - [dict get $means $corner]}]
          if {abs($offset) > $window} {
            set inside 0
          }
        }
        if {!$inside} {
          $iterm disconnect
          $iterm connect $net
          estimate_parasitics -placement
          break
        }
        incr levels
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          incr removed
        }
      }
      set offsets [lmap corner [dict keys $timing_corners] {
        format "%s %+.1f" $corner [expr {[pin_arrival $pin clk $corner] - [dict get $means $corner]}]
      }]
      puts "macro clock [$inst getName]/$pin_name up $levels levels: [join $offsets {, }] ps from the register mean"
    }
  }
  puts "macro clock buffers removed: $removed"
}

# SCAN CHAINS BY CLOCK LEAF
# Each chain is read back from its scan output. The flops of the first clock
# of every chain are then dealt out again leaf by leaf: the leaves are cut
# into as many strips, west to east, as there are chains, ordered up the
# west half of each strip and down the east half, and the flops are given
# to the chains in that order, each chain taking as many as it had. A chain
# keeps its length, its lockup latch and the flops of its second clock, so
# the stitch's report still holds.

# Placement repair may have put buffers or inverter pairs into a hop, and a
# hop may run through the inverter that gives a flop's true output. The
# source of a scan input is traced back through them to the flop, lockup
# latch or port buffer that drives the chain, and must be of the same sense.
proc scan_source {iterm {inversions 0}} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [list $net ""]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp $::scan_cells $master] || [string match DLL* $master]} {
    if {$inversions % 2} {
      error "[[$iterm getInst] getName] reaches [$inst getName] through an odd number of inverters"
    }
    return [list $net $inst]
  }
  if {[regexp {^(BUF|INV)} $master] && [llength [[[$inst findITerm A] getNet] getBTerms]] == 0} {
    lappend ::scan_path_buffers $inst
    return [scan_source [$inst findITerm A] [expr {$inversions + [string match INV* $master]}]]
  }
  if {$inversions % 2} {
    error "[[$iterm getInst] getName] reaches the port buffer [$inst getName] through an odd number of inverters"
  }
  return [list $net ""]
}

# Scan hops from one flop to the next whose clock pins hang on different nets
proc leaf_hops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::scan_cells [[$inst getMaster] getName]]} {
      continue
    }
    set driver [driver_of [[$inst findITerm SI] getNet]]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![regexp $::scan_cells [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[[[$driver getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

proc loop_order {cells} {
  if {[llength $cells] < 2} {
    return $cells
  }
  set by_x [lsort -integer -index 1 $cells]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 $half-1]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

if {$chains_by_leaf} {
  set scan_path_buffers {}
  set hops_before [leaf_hops]

  # Chains from the scan output back to the scan input
  set chain_heads {}
  set chain_firsts {}
  set chain_rests {}
  set first_clock_net ""
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set buffer [$block findInst scan_out_buffer_$chain]
    if {[is_null $buffer]} {
      error "no scan output buffer of chain $chain"
    }
    set elements {}
    lassign [scan_source [$buffer findITerm A]] head_net inst
    while {$inst ne ""} {
      set elements [linsert $elements 0 $inst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set next [$inst findITerm D]
      } else {
        set next [$inst findITerm SI]
      }
      lassign [scan_source $next] head_net inst
    }
    set lockup [lsearch -glob [lmap inst $elements {[$inst getMaster] getName}] DLL*]
    if {$lockup < 0} {
      set first $elements
      set rest {}
    } else {
      set first [lrange $elements 0 $lockup-1]
      set rest [lrange $elements $lockup end]
    }
    lappend chain_heads $head_net
    lappend chain_firsts $first
    lappend chain_rests $rest
  }

  # Leaves of the first clock
  set leaves [dict create]
  foreach first $chain_firsts {
    foreach inst $first {
      set leaf [[[driver_of [[$inst findITerm CLK] getNet]] getInst] getName]
      lassign [centre $inst] x y
      dict lappend leaves $leaf [list $inst $x $y]
    }
  }
  set leaf_points {}
  dict for {leaf cells} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]] / [llength $cells]}]
    lappend leaf_points [list $leaf $x $y [llength $cells]]
  }

  # Strips of leaves west to east, each with about a chain's share of flops
  set total [tcl::mathop::+ {*}[lmap point $leaf_points {lindex $point 3}]]
  set share [expr {double($total) / $scan_chains}]
  set order {}
  set strip {}
  set count 0
  set strip_index 0
  foreach point [lsort -integer -index 1 $leaf_points] {
    lappend strip $point
    incr count [lindex $point 3]
    if {$count >= ($strip_index + 1) * $share - [lindex $point 3] / 2.0 && $strip_index < $scan_chains - 1} {
      lappend order {*}[loop_order $strip]
      set strip {}
      incr strip_index
    }
  }
  lappend order {*}[loop_order $strip]
  set sequence {}
  foreach point $order {
    foreach cell [loop_order [dict get $leaves [lindex $point 0]]] {
      lappend sequence [lindex $cell 0]
    }
  }

  # Stitch again
  set next_flop 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [llength [lindex $chain_firsts $chain]]
    set ordered [concat [lrange $sequence $next_flop [expr {$next_flop + $length - 1}]] [lindex $chain_rests $chain]]
    incr next_flop $length
    set net [lindex $chain_heads $chain]
    foreach inst $ordered {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set input [$inst findITerm D]
        set output [$inst findITerm Q]
      } else {
        set input [$inst findITerm SI]
        set output [$inst findITerm QN]
      }
      $input disconnect
      $input connect $net
      set net [$output getNet]
    }
    set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
    $tail disconnect
    $tail connect $net
  }
  if {$next_flop != [llength $sequence]} {
    error "[llength $sequence] flops of the first clock, $next_flop stitched again"
  }

  # Buffers and inverters of the old hops that drive nothing now, last first
  set removed 0
  foreach inst [lreverse [lsort -unique $scan_path_buffers]] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "scan chains by leaf: $hops_before hops between leaves before, [leaf_hops] after, $removed buffers removed"
}

# CLOCK INSERTION
# A pad at the port, as for the crossing below, until the mean arrival of clk
# at the slow corner is within the tolerance of the target.
proc pad_root {clock} {
  set port [[ord::get_db_block] findBTerm [get_name [get_property [get_clocks $clock] sources]]]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[[ord::get_db_block] getCoreArea] yMin] + [dbu 1.0]}]
  set name ${clock}_pad
  if {$clock eq "clk"} {
    set name clk_insertion_pad
  }
  insert_buffer -net [[$port getNet] getName] -buffer_cell $::clock_pad_cell \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
  estimate_parasitics -placement
}

set insertion [register_mean clk slow]
puts [format "clk insertion before padding: slow %.1f ps, target %.1f ps" $insertion $insertion_target]
set insertion_pads 0
while {$insertion_target - $insertion > $insertion_tolerance} {
  if {$insertion_pads >= $clock_pads_max} {
    error "clk insertion still [format %.1f $insertion] ps after $insertion_pads pads"
  }
  pad_root clk
  incr insertion_pads
  set insertion [register_mean clk slow]
}
if {$insertion_pads > 0} {
  set port [$block findBTerm clk]
  set pad [[lindex [[$port getNet] getITerms] 0] getInst]
  set best_master [[$pad getMaster] getName]
  set best_error [expr {abs($insertion - $insertion_target)}]
  foreach master $clock_pad_trims {
    replace_cell [$pad getName] $master
    estimate_parasitics -placement
    set error [expr {abs([register_mean clk slow] - $insertion_target)}]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  replace_cell [$pad getName] $best_master
  detailed_placement
  estimate_parasitics -placement
  set insertion [register_mean clk slow]
}
puts [format "clk insertion after %d pads: slow %.1f ps, fast %.1f ps" $insertion_pads $insertion [register_mean clk fast]]

# CROSSING BALANCE
# Paths between clk and axi_clk see the difference of the two trees at the
# bridge registers, so the root of the earlier tree is padded with buffers at
# its port until the gap of the crossing registers' mean arrivals at the slow
# corner is near its target.
proc crossing_gap {corner} {
  return [expr {[crossing_arrival clk $corner] - [crossing_arrival axi_clk $corner]}]
}

set gap [crossing_gap slow]
puts [format "crossing gap before padding: slow %.1f ps, fast %.1f ps" $gap [crossing_gap fast]]
set error [expr {$gap - $crossing_gap_target}]
set earlier [expr {$error > 0 ? "axi_clk" : "clk"}]
set pads 0
set step 0
while {abs($error) > $crossing_gap_limit / 2.0 && ($step == 0 || abs($error) > $step / 2.0)} {
  if {$pads >= $clock_pads_max} {
    error "crossing gap still [format %.1f $gap] ps after $pads pads"
  }
  set before $error
  pad_root $earlier
  incr pads
  set gap [crossing_gap slow]
  set error [expr {$gap - $crossing_gap_target}]
  set step [expr {abs($before - $error)}]
}
puts [format "crossing gap after %d pads on %s: slow %.1f ps, fast %.1f ps" $pads $earlier \
  [crossing_gap slow] [crossing_gap fast]]

# A pad moves the gap by about 23 ps, and the sizes of the pad next to the
# port only make it faster, by up to 9 ps. The pad next to the port takes the
# size that brings the gap nearest its target, and where that leaves more
# than a quarter of the limit, one more pad is tried the same way.
proc trim_pad {clock} {
  set port [[ord::get_db_block] findBTerm [get_name [get_property [get_clocks $clock] sources]]]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} {
    error "the $clock port drives [llength $loads] pins, not one pad"
  }
  set pad [[lindex $loads 0] getInst]
  set best_master [[$pad getMaster] getName]
  set best_error [expr {abs([crossing_gap slow] - $::crossing_gap_target)}]
  foreach master $::clock_pad_trims {
    replace_cell [$pad getName] $master
    estimate_parasitics -placement
    set error [expr {abs([crossing_gap slow] - $::crossing_gap_target)}]
    puts [format "pad %s as %s: slow gap %.1f ps" [$pad getName] $master [crossing_gap slow]]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  replace_cell [$pad getName] $best_master
  estimate_parasitics -placement
  return [list $pad $best_master $best_error]
}

proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

if {$pads > 0} {
  lassign [trim_pad $earlier] pad master best_error
  if {$best_error > $crossing_gap_limit / 4.0} {
    pad_root $earlier
    lassign [trim_pad $earlier] extra extra_master extra_error
    if {$extra_error < $best_error} {
      incr pads
      set pad $extra
      set master $extra_master
    } else {
      remove_pad $extra
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "crossing gap with %d pads, %s as %s: slow %.1f ps, fast %.1f ps" $pads [$pad getName] $master \
    [crossing_gap slow] [crossing_gap fast]]
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# PORT HOLD ALLOWANCE
# With both corners loaded the port budgets take one reference register for
# the two, and timing one corner at a time (the ECO stage's and sign-off's)
# reads the inputs' hold up to 3 ps worse. Inputs are therefore repaired here
# against a minimum delay earlier by the allowance.
if {$port_hold_allowance > 0} {
  set early [expr {-$port_hold_allowance}]
  set_input_delay {*}[at_mean_arrival clk] -min $early [get_ports {req_* rst_n scan_en scan_in* timebase*}]
  set_input_delay {*}[at_mean_arrival axi_clk] -min $early [get_ports {s_axi_* axi_rst_n} -filter "direction == input"]
}
estimate_parasitics -placement
puts [slack_line "after the tree"]

# REPAIR
repair_timing -setup -setup_margin $setup_margin
if {$recover_power > 0} {
  repair_timing -recover_power $recover_power -setup_margin $recover_setup_margin
  puts [slack_line "after power recovery"]
}
puts "scan hops between leaves before hold repair: [leaf_hops]"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts "scan hops between leaves after hold repair: [leaf_hops]"

global_connect
save_stage 7_cts

# REPORTS
estimate_parasitics -placement
puts [slack_line "after repair"]
report_design_area
report_clock_skew -digits 1
file mkdir $layout_dir/reports
write_clock_arrivals $layout_dir/reports/7_clock_arrivals.tsv
