source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../clock.tcl

flow_load_corners place
flow_constraints
flow_wires
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_antennanp}

# Register trees of both clocks, with the SRAMs left out; the kit's fanout limit of 8 binds the leaf
# clusters. The partitions' clock pins are sinks whose views give their own insertion delay.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
clock_detach_srams
set ::flow_tree_options {}
flow_hook tree
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$::flow_tree_options
flow_hook cts

# SRAM branch from the port, ahead of the register leaves
clock_tap_srams $port_net sg13g2_buf_8
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3 > $::flow_dir/cts.latency.txt
clock_report_sram_lead $::flow_dir/cts.sram_lead.txt

# The lookup's port registers are clocked later than the tree. Their request crosses the strip from the
# far partition and the displacement read in one cycle (0.23 ns short after the tree at the slow corner),
# while the round robin behind them into the SRAMs' early edge had 1.07 ns to spare. Two buffers ahead of
# their leaves move about 0.3 ns from the second cycle to the first.
foreach round {1 2} {
  set leaves {}
  foreach pin [get_pins u_psfp.u_lookup.held*/CLK] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -buffer_name lookup_clock_delay \
      -net_name lookup_clock_delay
  }
  puts "cts: lookup port registers delayed on [dict size $leaves] leaves"
}
detailed_placement
estimate_parasitics -placement

# The partition output buffers are released now, so that the repair below can size them and buffer
# behind them. Kept, they drove five nets past the slew limit once setup repair had moved their loads.
# The short wires from the partitions into them are kept instead, since setup repair otherwise took 464
# of the buffers out and left a lookup request driving 0.66 pF.
set partition_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match partition_output* [$inst getName]]} continue
  lappend partition_outputs [$inst getName]
  [[$inst findITerm A] getNet] setDoNotTouch 1
}
if {![llength $partition_outputs]} { error "cts: no partition output buffer found" }
unset_dont_touch $partition_outputs

# The table SRAMs' input nets end at the macro. The wrappers' registers also start scan chains, whose
# next flop can stand far off: one data register drove its macro pin and 800 um of scan wire, and the
# sign-off read 0.69 ns of slew at the pin against the macro's limit of 0.595 ns. The other loads get a
# buffer of their own.
set shared_inputs 0
foreach macro [concat [flow_find_insts RM_IHPSG13_1P_256x64_c2_bm_bist *u_psfp*] \
  [flow_find_insts RM_IHPSG13_1P_256x32_c2_bm_bist *u_psfp*]] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set others {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $macro} continue
      lappend others [[$load getInst] getName]/[[$load getMTerm] getName]
    }
    if {![llength $others]} continue
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $others] -buffer_name sram_input_side \
      -net_name sram_input_side
    incr shared_inputs
  }
}
puts "cts: $shared_inputs table SRAM input nets cut back to their macro"
detailed_placement

# Slews, loads and long wires again, since the tree's buffers moved cells: at the top a NOR4 was left
# driving 0.18 pF across the strip (12 ns), and setup repair gave up on a miss of that size. Then setup,
# and hold with buffers alone.
estimate_parasitics -placement
if {![flow_hook repair]} { repair_design }
detailed_placement
repair_timing -setup
set hold_repair_margin $tree_hold_margin
if {![flow_hook tsn_switch/hold]} { repair_timing -hold -hold_margin $hold_repair_margin }

# Hold buffers behind the PCS port buffers go under their pins in the band, where the legalizer finds
# them room. Left to it, hold buffers were piled at the partitions' west
# corners.
set band_top [expr {round($partition_bottom * 1000) - 4000}]
set pcs_hold 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match pcs* [$bterm getName]]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst in $seen || ![string match sg13g2_* [[$inst getMaster] getName]]} continue
      lappend seen $inst
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND} || [$other getNet] in [list NULL $net]} continue
        lappend nets [$other getNet]
      }
    }
  }
  # The first cell from the port is its own buffer
  foreach inst [lrange $seen 1 end] {
    incr pcs_hold
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$band_top - 3780}]
  }
}
puts "cts: $pcs_hold cells behind PCS port buffers, placed under their pins"

# Antenna diodes beside the partitions' inputs, before routing. The partition's abstract gives no gate
# area behind its pins, so the router's repair could not see those gates, and seven nets into them broke
# the antenna rule (ratios up to 448). The PCS inputs are left out, since their buffers stand in the band
# right under the pins.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tsn_port"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] eq "clk" || [string match pcs_* [[$iterm getMTerm] getName]]} continue
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master partition_antenna_$diodes]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2000}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
puts "cts: $diodes antenna diodes beside partition inputs"
detailed_placement
check_placement -verbose

flow_save cts
estimate_parasitics -placement
flow_report cts
