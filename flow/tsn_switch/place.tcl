source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan.tcl

flow_load pdn
flow_constraints
flow_wires
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_antennanp}

# First placement, then chains by location and domain, and a second placement with them
global_placement -density $place_density -timing_driven
set bus_flops [lmap cell [all_registers -clock apb_clk -cells] { [ord::get_db_block] findInst [get_full_name $cell] }]
set core_flops {}
foreach flop [scan_flops] {
  if {$flop ni $bus_flops} { lappend core_flops $flop }
}
scan_stitch $core_flops {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]}
scan_stitch [lmap flop $bus_flops { if {[$flop findITerm SCD] ne "NULL"} { set flop } else continue }] \
  {scan_in[19]} {scan_out[19]}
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
estimate_parasitics -placement
if {![flow_hook repair]} { repair_design }
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

flow_save place
estimate_parasitics -placement
flow_report place
