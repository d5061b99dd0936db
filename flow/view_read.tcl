source [file join [file dirname [info script]] settings.tcl]

set kind [setting_from_env VIEW_KIND lef]
set view [setting_from_env VIEW_FILE build/views/$top_module.lef]
set views_dir [setting_from_env VIEWS_DIR build/views]
set lib_corner [setting_from_env VIEW_LIB_CORNER SS]
set gaps_file [setting_from_env VIEW_GAPS $view.gaps]

# A fresh session reads one view as the top would, and ends with one summary line.
proc read_cells {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  foreach {suffix flavour} $::vt_names {
    foreach group $::lib_groups {
      set files [lsort [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${::lib_corner}_nldm_*.lib*]]
      if {$files eq {}} {
        error "no $::lib_corner Liberty file for $group $flavour"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $::macro_lib
}

proc link_netlist {netlist} {
  read_cells
  read_verilog $netlist
  link_design $::top_module
  set block [ord::get_db_block]
  return "[llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"
}

switch $kind {
  lef {
    read_lef $tech_lef
    read_lef $view
    set master [[ord::get_db] findMaster $top_module]
    if {$master eq "NULL"} {
      error "$view holds no macro $top_module"
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
      dict set layers [[$obstruction getTechLayer] getName] 1
    }
    set summary [format "%s %.3f x %.3f um, %d pins, obstructions on %s" $top_module \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
      [llength [$master getMTerms]] [join [dict keys $layers] " "]]
  }
  lib {
    read_liberty $view
    set cell [get_lib_cells */$top_module]
    set pins [get_lib_pins */$top_module/*]
    set summary "[get_full_name $cell], [llength $pins] pins"
  }
  netlist {
    set summary [link_netlist $view]
  }
  spef {
    link_netlist $views_dir/$top_module.v
    read_spef $view
    # Drivers without parasitics pass only where nothing loads them.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing 0
    set loaded {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      incr missing
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {$loads ne ""} {
        lappend loaded $name
      }
    }
    if {![regexp {Found 0 partially} $annotation]} {
      error "nets only partly annotated: [string trim $annotation]"
    }
    if {$loaded ne {}} {
      error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
    set summary "every loaded driver annotated, $missing drivers without loads left out"
  }
  sdc {
    set summary [link_netlist $views_dir/$top_module.v]
    read_sdc $view
    check_setup -verbose > $gaps_file
    if {[file size $gaps_file] > 0} {
      error "constraint gaps on the netlist, see $gaps_file"
    }
    set summary "[llength [all_clocks]] clocks, no gaps, on $summary"
  }
  default {
    error "unknown view kind $kind"
  }
}
puts "view read $kind [file tail $view]: $summary"
