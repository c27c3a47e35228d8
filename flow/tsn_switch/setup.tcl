# tsn_switch settings

# Outline: the four partitions as columns along the south edge and the top's strip along the north
# edge. The die is as wide as the partitions with their channels and side margins, and 3:2.
set die_width 4388.0
set die_height 2926.0
set core_margin 5.0
set ::flow_top_layer TopMetal2

# Partitions
set partition_channel 20.0
set partition_bottom 10.0

# SRAMs in a row under the north edge, with the pin gap at the centre between the lookup tables
set sram64_width 784.48
set sram32_width 416.64
set sram_height 118.78
set sram_halo 4.0
set pin_gap 120.0
set sram_spacing 40.0

# Placement target for the strip
set place_density 0.70

# Hold margin kept in hand at the tree; the timer already holds back what switching neighbours take
set hold_margin 0.05

# Global routing capacity held back: Metal2 serves the cells' pin access
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1 TopMetal2 0.1}
