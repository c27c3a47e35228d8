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

# The band is kept for the PCS buffers while the strip's logic is placed. Left open, it drew in lookup
# and crossbar registers 2.5 mm from the rest of their logic.
lassign [flow_core] core_left core_bottom core_right core_top
set band_blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($core_left * 1000)}] 0 \
  [expr {round($core_right * 1000)}] [expr {round($partition_bottom * 1000)}]]

# First placement, then chains by location and domain, and a second placement with them
global_placement -density $place_density -timing_driven
scan_insert_chains
flow_hook place
global_placement -density $place_density -incremental -timing_driven
odb::dbBlockage_destroy $band_blockage

# A buffer on every port, so that the sign-off sees a cell at each pin. Each PCS buffer is then set
# under its own pin in the band, in the lowest row with room there, and detailed placement settles the rest.
buffer_ports -inputs -outputs
set band_rows_found {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $partition_bottom * 1000} { lappend band_rows_found [list [$box yMin] [$box xMin] [$row getOrient]] }
}
set band_rows_found [lsort -integer -index 0 $band_rows_found]

set pcs_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match pcs* [$bterm getName]]} continue
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pcs_buffers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
    }
  }
}
if {[llength $pcs_buffers] != 576} { error "place: [llength $pcs_buffers] PCS port buffers found, 576 expected" }

set row_ends [lrepeat [llength $band_rows_found] 0]
foreach entry [lsort -integer -index 0 $pcs_buffers] {
  lassign $entry pin_x inst
  set width [[$inst getMaster] getWidth]
  set chosen -1
  for {set index 0} {$index < [llength $band_rows_found]} {incr index} {
    lassign [lindex $band_rows_found $index] row_y row_x
    set left [expr {$row_x + (($pin_x - $width / 2 - $row_x) / 480) * 480}]
    if {[lindex $row_ends $index] <= $left} { set chosen $index; break }
  }
  # No row has room right under the pin: the row that frees up first, as near as it allows
  if {$chosen < 0} {
    set chosen 0
    foreach index [lsearch -all $row_ends *] {
      if {[lindex $row_ends $index] < [lindex $row_ends $chosen]} { set chosen $index }
    }
    set left [lindex $row_ends $chosen]
  }
  lassign [lindex $band_rows_found $chosen] row_y row_x orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  lset row_ends $chosen [expr {$left + $width}]
}
puts "place: [llength $pcs_buffers] PCS port buffers under their pins in [llength $band_rows_found] band rows"

# A buffer beside every partition output that stays in the strip. The partitions drive their outputs
# through cells good for 1.2 pF, so the repair found no limit broken and left the lookup request 2 mm
# of unbuffered wire (0.48 pF, 4.2 ns from the partition's clock pin).
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tsn_port"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getBTerms]]} continue
    if {[string match pcs_* [[$iterm getMTerm] getName]]} continue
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
