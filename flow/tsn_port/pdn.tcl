source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl

flow_load floorplan

# Supply nets: cells, and the SRAMs' core and array supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 straps and TopMetal1 straps, with the block's supply pins on TopMetal1. The
# rails join the TopMetal1 straps at their crossings, and the Metal5 straps join them too.
# TopMetal1 is laid at 30 um because an SRAM's shortest supply pin, turned across the column, is
# 38.8 um long and must cross a strap of its own net.
# Each Metal5 strap lies over the middle of a row, clear of the rails' via stacks on both sides, and is
# not joined to the rails beneath: a joint along its length would be a wall of vias on Metal2 to Metal4
# that no vertical signal wire could cross, and a strap over a rail of the other net would cut that
# rail off from every TopMetal1 strap. The 2 um strap leaves 0.64 um to the via pads of the rails on
# either side. A pair every 24 rows (90.72 um) takes about 5% of the Metal5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set row_height 3.78
set m5_width 2.0
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch [expr {24 * $row_height}] -offset [expr {4.5 * $row_height}] \
  -spacing [expr {12 * $row_height - $m5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their Metal4 pins join the TopMetal1 straps above them through Metal5
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}

pdngen

flow_hook pdn
flow_save pdn
