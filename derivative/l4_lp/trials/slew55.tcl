# Lever 3: leaves aim at a slew of 55 ps
set tree_max_slew 55
