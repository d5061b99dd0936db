# Lever 1: register files clocked earlier
set macro_clock_advance 1
