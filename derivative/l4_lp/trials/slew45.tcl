# Lever 3: leaves aim at a slew of 45 ps
set tree_max_slew 45
