# Lever 3: smaller tree buffers and leaves at 45 ps
set tree_max_slew 45
set tree_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
