# laypnr: the clock tree builder's own skew target, for the levels' clock-tree scripts
set ::flow_tree_options {-max_skew 0.10}
