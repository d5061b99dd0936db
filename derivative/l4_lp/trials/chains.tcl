# Lever 2: scan chains ordered by clock leaf
set chains_by_leaf 1
