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
