# Shared procs of the layout flow

set ::flow_block $::env(FLOW_BLOCK)
set ::flow_dir $::env(FLOW_BUILD)
set ::flow_root [file normalize [file dirname [info script]]/..]
set ::flow_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::flow_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::flow_srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set_thread_count [flow_env FLOW_THREADS 4]

# Liberty corners of the cells and of the SRAMs
set ::flow_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# A view from the flow's platform, which the sign-off tools read too, else from the kit
proc flow_view {kind name} {
  set platform $::flow_platform/$kind/$name
  if {[file exists $platform]} { return $platform }
  if {$kind eq "lef"} { return $::flow_kit/sg13g2_sram/lef/$name }
  return $::flow_kit/sg13g2_sram/lib/$name
}

# Views of one corner; the slow one is the only one timed before the clock tree
proc flow_read_views {{corner slow}} {
  lassign [dict get $::flow_corners $corner] cell_lib sram_corner
  read_lef [flow_view lef sg13g2_tech.lef]
  read_lef [flow_view lef sg13g2_stdcell.lef]
  foreach macro $::flow_srams {
    read_lef [flow_view lef $macro.lef]
  }
  foreach lef [flow_env FLOW_BLOCK_LEFS {}] { read_lef $lef }
  read_liberty [flow_view lib $cell_lib.lib]
  foreach macro $::flow_srams {
    read_liberty [flow_view lib ${macro}_$sram_corner.lib]
  }
  foreach lib [flow_env FLOW_BLOCK_LIBS {}] { read_liberty $lib }
}

# The tool's own commands at a named point of a stage; 1 if a hook ran
proc flow_hook {name} {
  set hook [flow_env FLOW_HOOKS {}]/$name.tcl
  if {![file exists $hook]} { return 0 }
  uplevel #0 [list source $hook]
  return 1
}

proc flow_load {stage {corner slow}} {
  flow_read_views $corner
  read_db $::flow_dir/$stage.odb
}

proc flow_save {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
  write_verilog $::flow_dir/$stage.v
}

# Wire values of the kit, and the layers that signals may use
proc flow_wires {} {
  source $::flow_platform/setRC.tcl
  set_routing_layers -signal Metal2-$::flow_top_layer -clock Metal2-$::flow_top_layer
  flow_hook wires
}

proc flow_constraints {} {
  read_sdc $::flow_root/constraints/$::flow_block.func.sdc
  flow_hook constraints
}

# The functional constraints without the drivers that name the slow library, for a block's timing views
proc flow_view_constraints {} {
  set handle [open $::flow_root/constraints/$::flow_block.func.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell}]
  close $handle
  set copy $::flow_dir/views.sdc
  set handle [open $copy w]
  puts $handle [join $lines \n]
  close $handle
  read_sdc $copy
}

# Instances of a master whose name matches a pattern, sorted by name
proc flow_find_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} { error "no instance of $master matches $pattern" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc flow_place_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [flow_snap $x] [flow_snap $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Ports whose names match any of the patterns
proc flow_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# Pins of a group in a stretch of one edge, given as shares of its length
proc flow_pin_region {edge from to patterns} {
  set names [flow_ports $patterns]
  if {![llength $names]} return
  set die [[ord::get_db_block] getDieArea]
  set length [expr {($edge in {top bottom} ? [$die dx] : [$die dy]) / 1000.0}]
  set_io_pin_constraint -pin_names $names -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
}

# Area, the worst paths of each group, slack summary and electrical misses
proc flow_report {stage} {
  set out $::flow_dir/$stage
  report_design_area > $out.area.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out.setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $out.hold.txt
  report_worst_slack -max -digits 3 > $out.summary.txt
  report_worst_slack -min -digits 3 >> $out.summary.txt
  report_tns -digits 3 >> $out.summary.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt
}

# Core box in microns, as the rows cover it
proc flow_core {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / 1000.0} }
}

# Snap a coordinate down to the manufacturing grid
proc flow_snap {value} {
  expr {floor($value / 0.005 + 1e-6) * 0.005}
}

# Rows in a slot narrower than this between macros get no cells, since the grid cannot reach them
proc flow_drop_narrow_rows {min_width} {
  set dropped 0
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] dx] < $min_width * 1000} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  puts "floorplan: $dropped rows under $min_width um dropped"
}

# Slow and fast corners together, for hold repair and reports after the tree
proc flow_load_corners {stage {corners {slow fast}}} {
  define_corners {*}$corners
  read_lef [flow_view lef sg13g2_tech.lef]
  read_lef [flow_view lef sg13g2_stdcell.lef]
  foreach macro $::flow_srams {
    read_lef [flow_view lef $macro.lef]
  }
  foreach lef [flow_env FLOW_BLOCK_LEFS {}] { read_lef $lef }
  foreach corner $corners {
    lassign [dict get $::flow_corners $corner] cell_lib sram_corner
    read_liberty -corner $corner [flow_view lib $cell_lib.lib]
    foreach macro $::flow_srams {
      read_liberty -corner $corner [flow_view lib ${macro}_$sram_corner.lib]
    }
    foreach lib [flow_env FLOW_BLOCK_LIBS {}] {
      read_liberty -corner $corner [regsub {\.slow\.lib$} $lib .$corner.lib]
    }
  }
  read_db $::flow_dir/$stage.odb
}

# Registers at ports whose names match a pattern, with any single inverter or buffer between
proc flow_port_registers {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set queue [list [$bterm getNet]]
    set depth 0
    while {[llength $queue] && $depth < 2} {
      set next {}
      foreach net $queue {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {$inst in $found} continue
          if {[regexp {^sg13g2_s?df} $master]} {
            lappend found $inst
          } elseif {[regexp {^sg13g2_(inv|buf)_} $master]} {
            lappend found $inst
            set other [expr {[$iterm getIoType] eq "INPUT" ? "Y|X" : "A"}]
            foreach pin [$inst getITerms] {
              if {[regexp "^($other)\$" [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set queue $next
      incr depth
    }
  }
  if {![llength $found]} { error "no register at the ports $pattern" }
  return $found
}

# Cells that must stay inside a box, which others may share, in microns
proc flow_region {name insts x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
    [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "floorplan: [llength $insts] cells of $name kept in ($x0 $y0) ($x1 $y1)"
}
