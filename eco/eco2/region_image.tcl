source [file join [file dirname [info script]] ../../flow/settings.tcl]

set def_file [setting_from_env LAYOUT_DEF build/l4_eco2/layout/10_eco.def]
set record_file [setting_from_env SPARE_RECORD build/l4_eco2/layout/eco2_spares.tsv]
set image_file [setting_from_env LAYOUT_IMAGE build/l4_eco2/eco2_region.png]
set windows_file [setting_from_env CHANGED_WINDOWS build/l4_eco2/checks/windows.tsv]
set image_margin 2.0   ;# um around a lane's spares and the pins of their nets
set image_width 450

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file
set block [ord::get_db_block]

# USED SPARES BY LANE
set channel [open $record_file]
set spares [dict create]
set nets [dict create]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] name cell group pin net
  if {![regexp {^l(\d+)g\d+$} $group -> lane]} {
    error "unreadable line in $record_file: $line"
  }
  dict set spares $lane $name 1
  dict set nets $lane $net 1
}
close $channel
if {[dict size $spares] == 0} {
  error "$record_file names no spare"
}

# VIEW
# Only the spares' nets are drawn, in the highlight colour of the spares.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
dict for {lane names} $spares {
  foreach name [dict keys $names] {
    select -type Inst -name $name -highlight 0
  }
  foreach net [dict keys [dict get $nets $lane]] {
    select -type Net -name $net -highlight 1
  }
}

# One picture a lane, over its spares and every pin on their nets.
set units [$block getDbUnitsPerMicron]
set margin [expr {round($image_margin * $units)}]
dict for {lane names} $spares {
  set boxes {}
  foreach name [dict keys $names] {
    lappend boxes [[$block findInst $name] getBBox]
  }
  foreach net_name [dict keys [dict get $nets $lane]] {
    foreach iterm [[$block findNet $net_name] getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
  set area [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
  set file [file rootname $image_file]_lane$lane.png
  save_image -area $area -width $image_width $file
  puts [format "marked %d spares of lane %s and %d nets in %.1f %.1f %.1f %.1f um: %s" [dict size $names] $lane \
    [dict size [dict get $nets $lane]] {*}$area $file]
}

# WHOLE DIE
# Every net whose wiring differs from release 1.3's, as the changed windows
# name them, over the whole layout.
set channel [open $windows_file]
set changed [dict create]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  if {[string match #* $line] || [lindex $fields 0] eq "column"} {
    continue
  }
  if {[llength $fields] != 10} {
    error "unreadable line in $windows_file: $line"
  }
  foreach net [lindex $fields end] {
    dict set changed $net 1
  }
}
close $channel
if {[dict size $changed] == 0} {
  error "$windows_file names no changed net"
}
foreach net [dict keys $changed] {
  if {[$block findNet $net] eq "NULL"} {
    error "changed net $net is not in $def_file"
  }
  select -type Net -name $net -highlight 2
}
set file [file rootname $image_file]_die.png
set die [$block getDieArea]
file delete $file
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}] \
  -width 1200 $file
if {![file exists $file]} {
  error "no picture written to $file"
}
puts "marked [dict size $changed] changed nets on the whole die: $file"
