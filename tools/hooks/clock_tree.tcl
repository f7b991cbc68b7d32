# register and memory trees of clk_core in one build; memory clock pins take their set latency as built skew
clock_tree_synthesis -max_skew $cts_max_skew -latency_as_skew -sink_clustering_size $cts_cluster_size
