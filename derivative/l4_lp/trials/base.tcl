# Every lever off, with the hold settings of releases 1.3 and 1.4
set hold_margin 10
set port_hold_allowance 0
