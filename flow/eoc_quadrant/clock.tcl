# leaves of at most 8 registers, the Liberty's fanout limit; the skew bound keeps the tree from
# spending skew on paths
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
report_cts
