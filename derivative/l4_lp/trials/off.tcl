# EVERY LEVER OFF
set macro_clock_advance 0
set chains_by_leaf 0
set tree_max_slew 0
set tree_cluster_size 0
set tree_buffers $clock_buffers
set clock_gates_among_registers 0
set recover_power 0
