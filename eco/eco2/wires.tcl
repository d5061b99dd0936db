# Highest routing level that a net's wire reaches, 0 for a net without wire.
proc wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}
