source [file join [file dirname [info script]] ../../flow/settings.tcl]

set def_file [setting_from_env LAYOUT_DEF build/eco1/layout/10_eco.def]
set image_file [setting_from_env LAYOUT_IMAGE build/eco1/eco1_region.png]
set new_cell_pattern eco1_*
set new_cell_regexp {^eco1_lane(\d+)_}
set image_margin 3.0   ;# um around a lane's new cells
set image_width 800

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file
set block [ord::get_db_block]

# NEW CELLS BY LANE
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[regexp $new_cell_regexp [$inst getName] -> lane]} {
    set box [$inst getBBox]
    dict lappend lanes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $lanes] == 0} {
  error "no cell matches $new_cell_pattern in $def_file"
}
set nets {}
foreach inst [$block getInsts] {
  if {[string match $new_cell_pattern [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
}

# VIEW
# Only the new cells' nets are drawn, in the highlight colour of their cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name $new_cell_pattern -highlight 0
foreach net [lsort -unique $nets] {
  select -type Net -name $net -highlight 1
}

set units [$block getDbUnitsPerMicron]
set margin [expr {round($image_margin * $units)}]
dict for {lane boxes} $lanes {
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
  set area [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
  set file [file rootname $image_file]_lane$lane.png
  save_image -area $area -width $image_width $file
  puts [format "marked %d new cells of lane %s in %.1f %.1f %.1f %.1f um: %s" [llength $boxes] $lane {*}$area $file]
}
