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
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.10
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

# Slews, loads and long wires again, since the tree's buffers moved cells: at the top a NOR4 was left
# driving 0.18 pF across the strip (12 ns), and setup repair gave up on a miss of that size. Then setup,
# the PCS transmit delays, and hold with buffers alone.
estimate_parasitics -placement
if {![flow_hook repair]} { repair_design }
detailed_placement
repair_timing -setup

# A delay cell ahead of every PCS transmit port buffer. The flow reads hold at these ports about 0.14 ns
# better than sign-off does, where 144 of them missed by up to 0.13 ns at the fast corner. They had
# 0.65 ns of setup slack at the slow corner, which sg13g2_dlygate4sd3_1 overran by 0.25 ns, so the
# smallest delay cell is used. The cells are kept, because the repair at global route swapped every one
# of them for a plain buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^pcs\d_tx} [$bterm getName]]} continue
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  insert_buffer -net [[[$port_buffer findITerm A] getNet] getName] -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name pcs_transmit_delay
}
set pcs_delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match pcs_transmit_delay* [$inst getName]]} { lappend pcs_delays [$inst getName] }
}
if {[llength $pcs_delays] != 288} { error "cts: [llength $pcs_delays] PCS transmit delays, 288 expected" }
set_dont_touch $pcs_delays
repair_timing -hold -hold_margin $hold_margin

# Cells behind the PCS port buffers (the transmit delays and any hold buffers) go under their pins in the
# band, where the legalizer finds them room. Left to it, hold buffers were piled at the partitions' west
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
