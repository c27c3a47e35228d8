source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl

flow_load floorplan

# Supply nets: cells, partitions, and the SRAMs' core and array supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid in the strip: rails, TopMetal1 straps up and TopMetal2 straps across the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -offset 8.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 70.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# South band: a TopMetal2 pair of its own over the rows, which the TopMetal1 straps under the partitions
# join to both rails. Without it the band's rails reached the grid only in the channels, 1,143 um apart.
# The strip's straps start above the band.
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -spacing 10.0 -offset 6.0 -number_of_straps 1

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells tsn_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 pins, every 15 um because the shortest pin is 38.8 um
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 15.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

flow_hook pdn
flow_save pdn
