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
source $::flow_platform/make_tracks.tcl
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

# Keep-outs: no rows under a macro, within its halo, or in the slot between the bank columns
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
flow_drop_narrow_rows 40.0

# Pins: PCS on the south edge, everything else on the north edge, clk at its centre
place_pin -pin_name clk -layer Metal4 -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary
flow_pin_region bottom 0.04 0.46 {pcs_rx*}
flow_pin_region bottom 0.54 0.96 {pcs_tx*}
flow_pin_region top 0.02 0.14 {xbi_*}
flow_pin_region top 0.14 0.32 {sid_*}
flow_pin_region top 0.32 0.46 {cfg_* evt_*}
flow_pin_region top 0.46 0.54 {rst_n scan_* test_mode}
flow_pin_region top 0.54 0.66 {ptp_*}
flow_pin_region top 0.66 0.98 {xbo_*}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 0.96

# Scan flops go in now, before the grid
scan_swap_flops

flow_hook floorplan
flow_save floorplan
