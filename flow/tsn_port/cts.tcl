source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../clock.tcl

flow_load_corners place
flow_constraints
flow_wires
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_antennanp}

# Register tree, with the SRAMs left out; the kit's fanout limit of 8 binds the leaf clusters
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
clock_detach_srams
set ::flow_tree_options {}
flow_hook tree
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$::flow_tree_options
flow_hook cts

# SRAM branch from the port, ahead of the register leaves, each tap midway between the port and its macro
clock_tap_srams $port_net sg13g2_buf_8 0.5
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PCS port registers at the mean arrival. A buffer ahead of a leaf adds about 0.1 ns at the slow corner,
# so only registers more than half of the 128 ps window early get one.
set pcs_registers [dict create receive [clock_port_registers {pcs_rxd* pcs_rxc*} in] \
  transmit [clock_port_registers {pcs_txd* pcs_txc*} out]]
set delayed [clock_delay_early [concat {*}[dict values $pcs_registers]] 0.064 sg13g2_buf_1]
puts "cts: $delayed PCS register leaves delayed"
if {$delayed} {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_latency -digits 3 > $::flow_dir/cts.latency.txt
clock_report_sram_lead $::flow_dir/cts.sram_lead.txt

# The buffers and inverters of each receive wire, from the port buffer through any hold buffers, stacked
# in the rows right above its pin. Left where repair put them, hold buffers stood up to 115 um from their
# pins. Repair keeps the buffers where they stand. Each cell joins the registers' region, since the
# legalizer moves other cells out of it: the port buffers went 26 um up, above the region.
proc pcs_hold_column {patterns region} {
  set block [ord::get_db_block]
  set group [$block findGroup $region]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
  set moved 0
  foreach name [flow_ports $patterns] {
    set bterm [$block findBTerm $name]
    set x [[$bterm getBBox] xCenter]
    set net [$bterm getNet]
    set level 0
    while {$net ne "NULL"} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$bottom + $level * $row_height}]
        $inst setPlacementStatus PLACED
        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
        if {[regexp {^(input|hold)} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
        incr level
        incr moved
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { set next [$pin getNet] }
        }
        break
      }
      set net $next
    }
  }
  puts "cts: $moved buffers on $patterns placed above their pins"
  return $moved
}

# Slews, loads and long wires again, since the tree's buffers moved cells: at the top a NOR4 was left
# driving 0.18 pF across the strip (12 ns), and setup repair gave up on a miss of that size. Then setup,
# then hold without delay cells.
estimate_parasitics -placement
if {![flow_hook repair]} { repair_design }
detailed_placement
repair_timing -setup

# The receive registers ask 0.04 ns more hold here than the clock's 0.05 ns, for what the global routes
# take off their wires. Without it the routing stage's repair added 38 hold buffers to them, up to 74 um
# from their pins.
set receive_clocks [get_pins [lmap inst [dict get $pcs_registers receive] { string cat [$inst getName] /CLK }]]
set_clock_uncertainty -hold 0.09 $receive_clocks
repair_timing -hold -hold_margin $hold_margin
pcs_hold_column {pcs_rxd* pcs_rxc*} pcs_receive
detailed_placement

# Hold again for what the move took off the receive wires
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
pcs_hold_column {pcs_rxd* pcs_rxc*} pcs_receive
detailed_placement
unset_clock_uncertainty -hold $receive_clocks
check_placement -verbose

flow_save cts
estimate_parasitics -placement
flow_report cts
clock_report_offsets $::flow_dir/cts.pcs_arrival.txt $pcs_registers
