# laypnr: hold repair at the top mends the ends under the margin and pads none that meet it. By default
# it also pads ends that meet the margin narrowly, more so under registers clocked late on purpose.
repair_timing -hold -hold_margin $::hold_repair_margin -hold_missed_only
