source [file join [file dirname [info script]] corners.tcl]

open_corners 6_place_repair 0
set block [ord::get_db_block]
estimate_parasitics -placement
puts [slack_line "before the tree, ideal clocks"]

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

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew -no_inverters

# MACROS ON THE REGISTER TREE
# The tree builder gives each macro clock pin a leaf buffer of its own at the
# depth of the register leaves, so the pins stay on the clock while the tree
# is built. The clock check holds each macro's arrival near the registers'.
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
estimate_parasitics -placement

# CROSSING BALANCE
# Paths between clk and axi_clk see the difference of the two trees at the
# bridge registers, so the root of the earlier tree is padded with buffers at
# its port until the gap of the crossing registers' mean arrivals at the slow
# corner is near its target. The target is a few ps above zero, because the
# routed gap has come out that much lower than the estimate here.
proc crossing_gap {corner} {
  return [expr {[crossing_arrival clk $corner] - [crossing_arrival axi_clk $corner]}]
}

proc pad_root {clock} {
  set port [[ord::get_db_block] findBTerm [get_name [get_property [get_clocks $clock] sources]]]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[[ord::get_db_block] getCoreArea] yMin] + [dbu 1.0]}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $::clock_pad_cell \
    -location [list [microns $x] [microns $y]] -buffer_name ${clock}_pad -net_name ${clock}_pad
  estimate_parasitics -placement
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

# A pad moves the gap by about 23 ps, so the pad next to the port then takes
# the buffer size that brings the gap nearest its target.
if {$pads > 0} {
  set port [[ord::get_db_block] findBTerm [get_name [get_property [get_clocks $earlier] sources]]]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} {
    error "the $earlier port drives [llength $loads] pins, not one pad"
  }
  set pad [[lindex $loads 0] getInst]
  set best_master [[$pad getMaster] getName]
  set best_error [expr {abs($gap - $crossing_gap_target)}]
  foreach master $clock_pad_trims {
    replace_cell [$pad getName] $master
    estimate_parasitics -placement
    set error [expr {abs([crossing_gap slow] - $crossing_gap_target)}]
    puts [format "pad %s as %s: slow gap %.1f ps" [$pad getName] $master [crossing_gap slow]]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  replace_cell [$pad getName] $best_master
  detailed_placement
  estimate_parasitics -placement
  puts [format "crossing gap with %s as %s: slow %.1f ps, fast %.1f ps" [$pad getName] $best_master \
    [crossing_gap slow] [crossing_gap fast]]
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [slack_line "after the tree"]

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
save_stage 7_cts

# REPORTS
estimate_parasitics -placement
puts [slack_line "after repair"]
report_design_area
report_clock_skew -digits 1
file mkdir $layout_dir/reports
write_clock_arrivals $layout_dir/reports/7_clock_arrivals.tsv
