source [file join [file dirname [info script]] settings.tcl]

set final [setting_from_env LAYOUT_FINAL $layout_dir/10_eco]
set views_dir [setting_from_env VIEWS_DIR build/views]

read_db $final.odb

# ABSTRACT
# Every layer in use is blocked over the whole die, so that the top routes
# nothing across the block and reaches the pins only from outside.
write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef

# NETLISTS
# Physical cells are the masters with supply pins only (fillers, taps, decaps).
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $views_dir/$top_module.v
write_verilog -include_pwr_gnd $views_dir/${top_module}_physical.v

set block [ord::get_db_block]
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
puts "views: [llength [$block getInsts]] instances, $physical_count of them physical only, [llength [$block getBTerms]] pins"
