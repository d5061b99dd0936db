# SETTINGS OF THE FOUR-LANE DERIVATIVE (mtr_l4)
# Read after release 1.0's flow settings, which stay as they are; a name set
# here replaces release 1.0's value for the derivative alone.

# FLOORPLAN
# Sized from the derivative's first synthesis (run l4-trial): cells of
# 2973.4 um2 and eight macros of 2247.2 um2 at 52% give a core of 10,040 um2,
# 1.5:1. The core top must lie on a multiple of 2.16 um (rows of 0.27 um and
# M4 tracks of 0.048 um) so that the macros' pins meet M4 tracks, and both
# core edges must keep the macros' pin edges off the M5 tracks.
set die_box  {0 0 125.064 85.320}
set core_box {1.188 2.430 123.876 84.240}
set utilization_rule 0.52
set aspect_rule      1.5

# SPARE CELLS
# Combinational spares for a later metal-only ECO, in groups over every lane
# column and the shared area, inputs on tie cells and outputs open.
set spare_share   0.01   ;# of the logic cells at synthesis
# A group takes its cells from the mix in order, over again if it has more.
# The kinds are LVT (the flavour's suffix); *x1p* and *xp* cells are barred.
set spare_mix     {INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 INVx2 NAND2x1 NOR2x1 AOI22x1}
set spare_flavour L
set spare_kinds   {INV BUF NAND NOR AOI OAI}   ;# all that a spare may be, no flops
set spare_tie_cell   TIELOx1_ASAP7_75t_L
set spare_tie_fanout 8   ;# spare inputs on one tie cell at most
set spare_lane_groups   4   ;# in each lane column, above the shared area
set spare_shared_groups 4   ;# in the shared area, west to east
set spare_shared_area   {36 12}   ;# um wide and high, centred on the column boundary east of the western lanes, on the core's south edge
set spare_search  6.0   ;# um above and below a group's point where its cells may go

# TEST ENABLE
# scan_en drives every scan flop's and clock gate's SE pin through a tree of
# its own, built after the scan stitch and left alone by repair.
set test_enable_leaf_buffer   BUFx6f_ASAP7_75t_L
set test_enable_leaf_fanout   24
set test_enable_leaf_spread   20    ;# um, half perimeter of a leaf's loads
set test_enable_branch_buffer BUFx8_ASAP7_75t_L
set test_enable_branch_fanout 8
set test_enable_root_buffer   BUFx12f_ASAP7_75t_L
set test_enable_root_fanout   4
set test_enable_slew_limit    150   ;# ps at any pin of the tree, slow corner, placement estimate

# CLOCK TREE AND HOLD
set hold_margin 10   ;# ps, at every corner, as in release 1.2
