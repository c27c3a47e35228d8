source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan.tcl

flow_load pdn
flow_constraints
flow_wires

# The table SRAMs are clocked from the clock port ahead of the register tree, about 2.2 ns at the slow
# corner (cts.sram_lead.txt), and the lookup's late address must meet that early edge. On ideal clocks
# placement would leave that path on weak cells (1.15 ns short after the tree in a trial), so the
# macros' clock pins get the lead here. The tree's real arrivals replace it from the clock tree on.
set_clock_latency -2.2 [get_pins */A_CLK]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_antennanp}

# First placement, then chains by location and domain, and a second placement with them
global_placement -density $place_density -timing_driven
scan_insert_chains
flow_hook place
global_placement -density $place_density -incremental -timing_driven

# A buffer on every port, so that the sign-off sees a cell at each pin, except the PCS ports: they stay
# 10 um wires to the partitions' own pin buffers. Buffered in the south row, they left 24 partition
# pins without an access point for the detailed router. Then legal placement after repair of slews,
# loads and fanout, then of setup at the slow corner.
buffer_ports -inputs -outputs
set pcs_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match pcs* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend pcs_buffers [$inst getName] }
  }
}
if {[llength $pcs_buffers] != 576} { error "place: [llength $pcs_buffers] PCS port buffers found, 576 expected" }
remove_buffers {*}$pcs_buffers

# A buffer beside every partition output that stays in the strip. The partitions drive their outputs
# through cells good for 1.2 pF, so the repair found no limit broken and left the lookup request 2 mm
# of unbuffered wire (0.48 pF, 4.2 ns from the partition's clock pin).
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tsn_port"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getBTerms]]} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name partition_output
  }
}
estimate_parasitics -placement
if {![flow_hook repair]} { repair_design }

# The buffers are kept from here on, with the wires that the repair has just buffered behind them.
# Setup repair took 500 of them out again on placement estimates, and the routed request then drove
# 0.6 pF; kept before the repair above, their wires were never buffered and reached 3.5 ns of slew.
set partition_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match partition_output* [$inst getName]]} { lappend partition_outputs [$inst getName] }
}
set_dont_touch $partition_outputs
puts "place: [llength $partition_outputs] partition outputs buffered"
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

flow_save place
estimate_parasitics -placement
flow_report place
