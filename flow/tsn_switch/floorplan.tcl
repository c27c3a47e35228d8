source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan.tcl

flow_read_views
read_verilog $::env(FLOW_NETLIST)
link_design tsn_switch
flow_constraints

# Die and rows
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign [flow_core] core_left core_bottom core_right core_top
source $::flow_root/flow/tracks.tcl
flow_wires

# Partitions, port 0 at the west; their size comes from the partition's abstract
set partition_master [[ord::get_db] findMaster tsn_port]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
# Each partition starts on a multiple of the 0.48 um track pitch, so that its pins on Metal2 and Metal4
# lie on our tracks. Off the grid, 19 to 24 of its PCS pins had no access point for the detailed router.
set track_pitch 0.48
set step [expr {round(($partition_width + $partition_channel) / $track_pitch) * $track_pitch}]
set row_width [expr {3 * $step + $partition_width}]
set first_x [expr {floor(($die_width - $row_width) / 2.0 / $track_pitch) * $track_pitch}]
foreach port {0 1 2 3} {
  set partition [flow_find_insts tsn_port u_port$port]
  flow_place_macro $partition [expr {$first_x + $port * $step}] $partition_bottom R0
}

# SRAMs unrotated under the north edge, pins facing south: stream identification west of the pin gap,
# the filter table east of it and the meter table west of the identification table
set middle [expr {$die_width / 2.0}]
set sram_y [expr {$core_top - $sram_height}]
set sid_x [expr {$middle - $pin_gap / 2.0 - $sram64_width}]
flow_place_macro [flow_find_insts RM_IHPSG13_1P_256x64_c2_bm_bist *u_psfp*u_sid_ram*] $sid_x $sram_y R0
flow_place_macro [flow_find_insts RM_IHPSG13_1P_256x64_c2_bm_bist *u_psfp*u_filter_ram*] \
  [expr {$middle + $pin_gap / 2.0}] $sram_y R0
flow_place_macro [flow_find_insts RM_IHPSG13_1P_256x32_c2_bm_bist *u_psfp*u_meter_ram*] \
  [expr {$sid_x - $sram_spacing - $sram32_width}] $sram_y R0

# Keep-outs: no rows under a macro or within its halo, nor in the channels between partitions. The
# band's rows pass under the partitions across the whole core.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
flow_drop_narrow_rows 40.0
set band_found 0
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMax] <= $partition_bottom * 1000} { incr band_found }
}
if {$band_found != $band_rows} { error "floorplan: $band_found rows under the partitions, $band_rows expected" }

# PCS pins straight below the partitions' own pins, with their buffers in the band between
foreach port {0 1 2 3} {
  foreach iterm [[lindex [flow_find_insts tsn_port u_port$port] 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match pcs_* [[$iterm getMTerm] getName]]} continue
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer [$shape getTechLayer]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] 0] -force_to_die_boundary
    }
  }
}

# North edge: clk at the centre, APB and resets in the pin gap, test ports west of the SRAMs
place_pin -pin_name clk -layer Metal4 -location [list $middle $die_height] -force_to_die_boundary
set gap_from [expr {($middle - $pin_gap / 2.0 + 5.0) / $die_width}]
set gap_to [expr {($middle + $pin_gap / 2.0 - 5.0) / $die_width}]
flow_pin_region top $gap_from $gap_to {apb_* irq rst_n}
flow_pin_region top 0.01 0.08 {scan_* test_mode}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 0.96

# Scan flops go in now, before the grid
scan_swap_flops

flow_hook floorplan
flow_save floorplan
