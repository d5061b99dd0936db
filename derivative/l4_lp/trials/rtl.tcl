# Lever 5 alone: the configured flags' clock gated, on the release's sources
