# SETTINGS OF THE POWER-RECOVERY RELEASE (mtr_l4_lp)
# Read after release 1.0's and the derivative's settings; a name set here
# replaces theirs for this release alone. The levers that the trials of run
# lp-trial kept are on; trials/off.tcl turns every lever off, so that a trial
# measures one alone.

# HOLD
# On the trials sign-off read hold up to 1.4 ps below the flow's last timing,
# between flops under different clock gates and on input ports, and the
# flow's sessions with both corners read input ports up to 3 ps better still.
# The goal to the top is 11 ps.
set hold_margin         13   ;# ps, at every corner
set port_hold_allowance 4    ;# ps more on input ports at the tree stage

# CLOCK INSERTION
# Mean arrival of clk at its registers at the slow corner, estimated at the
# tree stage of release 1.3 (195.4 ps; 186.8 ps routed in sign-off). A
# shorter tree is padded at its root back to it, since the chip's tree is
# balanced to the block's insertion.
set insertion_target    195.4   ;# ps
set insertion_tolerance 3.0     ;# ps

# REGISTER FILES CLOCKED EARLIER
# Each macro clock pin is taken up the tree, one buffer level at a time, while
# it stays inside the clock check's window around the register mean at both
# corners, less a guard for routing.
set macro_clock_advance 0
set macro_clock_guard   5.0   ;# ps

# SCAN CHAINS BY CLOCK LEAF
# The flops of each chain's first clock are dealt out again leaf by leaf,
# chains keeping their lengths, so most hops join flops of one leaf buffer.
set chains_by_leaf 1

# CLOCK TREE
set tree_max_slew     60  ;# ps at register clock pins, slow corner; 0 leaves the tree builder's aim
set tree_cluster_size 0   ;# sinks of a leaf at most; 0 leaves the tree builder's limit
set tree_buffers      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_gates_among_registers 0   ;# each clock gate placed at the centre of its registers before the tree

# SIZING
# Power recovery after setup repair, aiming past zero setup slack by the
# margin between the flow's routed timing and sign-off's.
set recover_power        0      ;# percent of paths, 0 is off
set recover_setup_margin 20     ;# ps
