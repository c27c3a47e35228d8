# tsn_port settings

# Outline: one of four columns along the top's south edge, sized by scripts/outline.py in runs/outline.rst
set die_width 1123.5
set die_height 2501.0
set core_margin 10.0
set ::flow_top_layer Metal5

# SRAM columns, rotated so that their pins face the logic channel
set sram_width 118.78
set sram64_height 784.48
set sram32_height 416.64
set sram_halo 4.0
set bank_column_gap 100.0
set bank_row_gap 20.0

# Channel under the north edge, where the crossbar and lookup pins reach the logic past the SRAMs
set pin_channel 80.0

# Placement target, with room for scan, buffers and the clock tree. The synthesized cells alone fill
# 73% of the rows, and about 80% once these are in.
set place_density 0.76

# Hold margin kept in hand at the tree; the timer already holds back what switching neighbours take
set hold_margin 0.05

# Longest unbuffered wire, as at the top
set max_wire_length 800

# Global routing capacity held back: Metal2 serves the cells' pin access
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# Global overflow up to which detailed routing still runs: a few tracks over capacity are the detailed
# router's to resolve, and its own violations then decide
set route_overflow_limit 50
