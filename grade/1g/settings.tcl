# SETTINGS OF THE 1 GHz SPEED GRADE (mtr_1g)
# Read after release 1.0's flow settings, which stay as they are; a name set
# here replaces release 1.0's value for the grade alone. Outline, core, pins,
# macro places and power grid are release 1.0's, so that the grade drops into
# the same place in the chip floorplan.

# FLOORPLAN
# The outline was sized at 52% utilization at synthesis at RTL freeze and is
# frozen. The grade's faster logic lands in the same core, so its utilization
# at synthesis is a measured figure held to this ceiling instead: two points
# above the rule, which keeps the routed density near release 1.0's 62%.
set utilization_ceiling 0.54

# CLOCK TREE AND HOLD
# Hold is repaired to 10 ps at every corner, twice release 1.0's margin. At
# 5 ps the grade kept 5.0 ps at FF in sign-off, less than release 1.0's
# 6.8 ps, and a top's flat timing of a block reads hold a few ps worse.
set hold_margin 10
