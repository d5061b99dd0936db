# Levers 5 and 6 alone: the configured flags' and the access unit's clocks gated
