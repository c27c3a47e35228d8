source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan.tcl

flow_read_views
read_verilog $::env(FLOW_NETLIST)
link_design tsn_port
flow_constraints

# Die and rows
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign [flow_core] core_left core_bottom core_right core_top
source $::flow_root/flow/tracks.tcl
flow_wires

# West column: ingress queue in the northern half, gate list in the southern half
set queue [flow_find_insts RM_IHPSG13_1P_256x64_c2_bm_bist *u_ing*u_queue_ram*]
set list [flow_find_insts RM_IHPSG13_1P_256x32_c2_bm_bist *u_gate*u_list_ram*]
set middle [expr {$die_height / 2.0}]
flow_place_macro $queue $core_left [expr {$core_top - $pin_channel - $sram64_height}] R90
flow_place_macro $list $core_left [expr {$middle - $bank_row_gap - $sram32_height}] R90

# East side: two columns of two egress banks, pins facing west
set outer_x [expr {$core_right - $sram_width}]
set inner_x [expr {$outer_x - $bank_column_gap - $sram_width}]
set north_y [expr {$core_top - $pin_channel - $sram64_height}]
set south_y [expr {$north_y - $bank_row_gap - $sram64_height}]
set banks {}
foreach bank {0 1 2 3} {
  lappend banks [flow_find_insts RM_IHPSG13_1P_256x64_c2_bm_bist *u_eg*u_bank${bank}_ram*]
}
flow_place_macro [lindex $banks 0] $inner_x $north_y R270
flow_place_macro [lindex $banks 1] $inner_x $south_y R270
flow_place_macro [lindex $banks 2] $outer_x $north_y R270
flow_place_macro [lindex $banks 3] $outer_x $south_y R270

# Keep-outs: no rows under a macro or within its halo. The slot between the bank columns keeps its rows
# for the outer banks' wrapper registers and ties, whose pins face it.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
flow_drop_narrow_rows 40.0

# Pins: PCS on the south edge, everything else on the north edge over the logic channel, so that no
# wire to a pin has to run above the SRAM columns; clk at the centre of the edge. The crossbar input,
# lookup and register pins take the west part of the channel, the test pins and time its middle, and
# the crossbar output the part east of the centre.
set channel_left [expr {$core_left + $sram_width + $sram_halo}]
set channel_right [expr {$inner_x - $sram_halo}]
set channel_middle [expr {($channel_left + $channel_right) / 2.0}]
set edge_middle [expr {$die_width / 2.0}]
set west [expr {$channel_middle - $channel_left}]
proc edge_share {x} { expr {$x / $::die_width} }
# PCS pins spread evenly on Metal2 tracks over their halves of the south edge. Packed at 0.96 um, the
# top's wires met our own wires at the edge: 26 spacing violations and 8 shorts at the top.
# The pins reach 1.5 um into the block. At 0.72 um our router joined them 0.32 um from the edge,
# the abstract shows that joint as a blockage, and the top's router had only the outer 0.32 um of
# each pin to land on: 28 violations at the top.
foreach {pattern from to} {pcs_rx* 0.04 0.46 pcs_tx* 0.54 0.96} {
  set names [lsort -dictionary [flow_ports $pattern]]
  set pitch [expr {floor(($to - $from) * $die_width / [llength $names] / 0.48) * 0.48}]
  set x [expr {round($from * $die_width / 0.48) * 0.48}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.75] -pin_size {0.2 1.5} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
flow_pin_region top [edge_share $channel_left] [edge_share [expr {$channel_left + 0.25 * $west}]] {xbi_*}
flow_pin_region top [edge_share [expr {$channel_left + 0.25 * $west}]] [edge_share [expr {$channel_left + 0.75 * $west}]] {sid_*}
flow_pin_region top [edge_share [expr {$channel_left + 0.75 * $west}]] [edge_share [expr {$channel_middle - 2.0}]] {cfg_* evt_*}
flow_pin_region top [edge_share [expr {$channel_middle + 2.0}]] [edge_share [expr {$channel_middle + 4.0}]] {rst_n}
flow_pin_region top [edge_share [expr {$channel_middle + 4.0}]] [edge_share [expr {$edge_middle - 4.0}]] {ptp_*}
flow_pin_region top [edge_share [expr {$edge_middle + 4.0}]] [edge_share [expr {$channel_right - 22.0}]] {xbo_*}
# The 26 scan and test pins stand at the east end of the channel. Beside the time pins they packed
# those at 0.96 um, and the top's router left ten spacing faults at them.
flow_pin_region top [edge_share [expr {$channel_right - 20.0}]] [edge_share $channel_right] {scan_* test_mode}
place_pin -pin_name clk -layer Metal2 -location [list $edge_middle $die_height] -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 0.96

# Scan flops go in now, before the grid
scan_swap_flops

# Receive port registers in the southern rows above their pins. Left to the placer, they went 1.4 mm
# north to the ingress logic that they feed, and the 2 ns left of the PCS budget ran out. The box spans
# the pins and 20 um either side, and is tall enough for the registers at 40%. The transmit registers
# are left to the placer: held at their pins, they moved 1 mm of wire into the cut-through path in
# front of them (-0.59 ns after the tree), and placed freely they stand 0.4 to 0.7 mm above the pins,
# which the 2 ns of their own budget covers.
foreach {name pins} {pcs_receive pcs_rx*} {
  set xs [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pins [$bterm getName]]} continue
    expr {[[$bterm getBBox] xCenter] / 1000.0}
  }]
  set registers [flow_port_registers $pins]
  set area 0.0
  foreach inst $registers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set left [expr {max($core_left, [tcl::mathfunc::min {*}$xs] - 20.0)}]
  set right [expr {min($core_right, [tcl::mathfunc::max {*}$xs] + 20.0)}]
  set height [expr {max(20.0, $area / 0.4 / ($right - $left))}]
  flow_region $name $registers $left $core_bottom $right [expr {$core_bottom + $height}]
}

flow_hook floorplan
flow_save floorplan
