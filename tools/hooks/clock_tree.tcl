# trees below the taps of the always-on trunk and of the PD_TRK spine; memory clock pins take their set latency as built skew
clock_tree_synthesis -clk_nets $::clock_tap_nets -max_skew $cts_max_skew -latency_as_skew -sink_clustering_size $cts_cluster_size
