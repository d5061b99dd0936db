# Lever 4: power recovery after setup repair
set recover_power 100
