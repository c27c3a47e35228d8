source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../route.tcl

# Last repairs on the routed top, for what the sign-off reads and the router's timing did not
# (run T7b, runs/fifth_route.rst):
# - a table SRAM input driven from 780 um away read 0.84 ns of slew at the sign-off against the
#   macro's 0.595 ns, and 0.30 ns here, so every SRAM input whose driver stands farther than 100 um
#   gets a buffer beside its pin;
# - the sign-off read one scan link 0.0015 ns short of hold that this timer gave 0.090 ns: its clock
#   wires to the far branches of the tree come out slower with the kit's via resistances (0.21 ns more
#   to that register, against 0.11 ns more at the launching one), so hold is repaired here on wires
#   extracted with them, with a margin of 0.05 ns. The database's values are put back afterwards, so
#   that the stage's reports read the wires as every other stage does;
# - the functional constraints take the scan inputs as false paths, so no repair saw the hold of the
#   top's own chains from their pins, which the shift mode needs with nothing to spare outside. The
#   exception is lifted for this repair and put back after it.
set handle [open $::flow_dir/route.result.txt]
set result [read $handle]
close $handle
if {![string match "*detailed route not run*" $result] && [route_violations] == 0} {
  remove_fillers
  source $::flow_root/flow/vias.tcl
  set database_vias {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { lappend database_vias $layer [$layer getResistance] }
  }
  flow_kit_vias
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $::flow_dir/route.repair.spef
  read_spef $::flow_dir/route.repair.spef
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }

  set sram_buffers 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "NULL"} continue
      set pin [$iterm getBBox]
      set source [[$driver getInst] getBBox]
      set distance [expr {abs([$pin xCenter] - [$source xCenter]) + abs([$pin yCenter] - [$source yCenter])}]
      if {$distance < 100000} continue
      set pin_name [$macro getName]/[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] -buffer_name sram_pin_buffer \
        -net_name sram_pin_buffer
      incr sram_buffers
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match sram_pin_buffer* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    set box [$load getBBox]
    set macro_box [[$load getInst] getBBox]
    $inst setLocation [expr {[$box xCenter] - [[$inst getMaster] getWidth] / 2}] [expr {[$macro_box yMin] - 8000}]
    $inst setPlacementStatus PLACED
  }
  puts "route: $sram_buffers SRAM inputs buffered beside their pins"

  # Scan inputs of the partitions, driven from the north edge across the strip, get a buffer in the
  # row above their pin. On run T17 the net into partition 0's scan_in[2] ran 400 um on Metal4 and
  # broke the antenna rule at the sign-off (ratio 304 against 200), although its diode beside the pin
  # joined it through Metal2 and the router's own check passed it. With the buffer the long wire ends
  # on a cell's gate, which both checks read alike, and the wire into the partition is a few microns.
  set scan_buffers 0
  foreach partition [[ord::get_db_block] getInsts] {
    if {[[$partition getMaster] getName] ne "tsn_port"} continue
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match scan_in* [[$iterm getMTerm] getName]]} continue
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "NULL"} continue
      set pin [$iterm getBBox]
      set source [[$driver getInst] getBBox]
      set distance [expr {abs([$pin xCenter] - [$source xCenter]) + abs([$pin yCenter] - [$source yCenter])}]
      if {$distance < 100000} continue
      set pin_name [$partition getName]/[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_name] -buffer_name partition_scan_buffer \
        -net_name partition_scan_buffer
      incr scan_buffers
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match partition_scan_buffer* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
        set load $iterm
      }
    }
    set box [$load getBBox]
    $inst setLocation [expr {[$box xCenter] - [[$inst getMaster] getWidth] / 2}] [expr {[$box yMax] + 8000}]
    $inst setPlacementStatus PLACED
  }
  puts "route: $scan_buffers partition scan inputs buffered above their pins"

  unset_path_exceptions -from [get_ports scan_in*]
  set hold_repair_margin 0.05
  if {![flow_hook tsn_switch/hold]} { repair_timing -hold -hold_margin $hold_repair_margin }
  set_false_path -from [get_ports scan_in*]
  foreach {layer ohms} $database_vias { $layer setResistance $ohms }

  # Only the new cells move, and the nets that they touch are routed again
  set new_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $new_nets} { lappend new_nets $net }
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  puts "route: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] cells added, [llength $new_nets] nets to route again"
  global_route -start_incremental
  foreach net $new_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::flow_dir/route.drc.rpt -droute_end_iter 64 -verbose 0
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  flow_save route
  set result [regsub {drc violations \d+} $result "drc violations [route_violations]"]
  set handle [open $::flow_dir/route.result.txt w]
  puts -nonewline $handle $result
  close $handle
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $::flow_dir/route.spef
  read_spef $::flow_dir/route.spef
  flow_report route
}
