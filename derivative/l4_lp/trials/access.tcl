# Lever 6 with the kept levers: the access unit's banks gated, on lp-1's settings
set chains_by_leaf 1
set tree_max_slew 60
set tree_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
