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

# Core grid: rails and TopMetal1 straps, with the block's supply pins on TopMetal1, and the rails joined
# to the straps at their crossings. Metal5 carries supply only in the SRAMs' own grid below. Straps on
# Metal5 across the core cost too much: joined to the rails beneath them along their length they made a
# wall of vias on Metal2 to Metal4 every 90 um that no vertical signal wire could cross, and without
# that joint the rails under them could reach no TopMetal1 strap (PDN-0179).
# TopMetal1 is laid at 30 um because an SRAM's shortest supply pin, turned across the column, is
# 38.8 um long and must cross a strap of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their Metal4 pins join the TopMetal1 straps above them through Metal5
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}

pdngen

flow_hook pdn
flow_save pdn
