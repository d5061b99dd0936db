# Lever 3: clock gates placed among their registers
set clock_gates_among_registers 1
