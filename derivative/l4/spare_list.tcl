# SPARE LIST
# Writes the spare and tie cells of the derivative's final layout, for a later
# metal-only ECO: name, cell, placement point in um (the lower left corner of
# the placed cell, as in the DEF), orientation, group and the group's area.
# The groups are those of the spare-cell stage, whose names carry them.
source flow/common.tcl

set final [setting_from_env LAYOUT_FINAL $layout_dir/10_eco]
set list_file [setting_from_env SPARE_LIST build/views/mtr_spares.tsv]

# Orientation and placement status in the DEF's terms, as the DEF beside the
# list gives them (the database's FIRM and LOCKED are written FIXED).
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set def_status {PLACED PLACED SUGGESTED PLACED FIRM FIXED LOCKED FIXED COVER COVER}

read_db $final.odb
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_((l(\d+)g\d+)|(s\d+))_} $name -> group lane_group lane shared_group]} {
    error "spare cell $name names no group"
  }
  set area [expr {$lane_group ne "" ? "lane $lane" : "shared"}]
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] \
    [dict get $def_orient [$inst getOrient]] [dict get $def_status [$inst getPlacementStatus]] $group $area]
}
if {[llength $rows] == 0} {
  error "$final.odb holds no spare cell"
}
set out [open $list_file w]
puts $out "# Spare and tie cells of the routed layout $final, written by derivative/l4/spare_list.tcl."
puts $out "# x_um and y_um are the placement point (lower left corner of the placed cell)."
puts $out [join {name cell x_um y_um orient status group area} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row \t]
}
close $out
set ties [llength [lsearch -all -regexp [lmap row $rows {lindex $row 1}] {^TIE}]]
puts "spare list: [llength $rows] cells, [expr {[llength $rows] - $ties}] spares and $ties tie cells, in $list_file"
