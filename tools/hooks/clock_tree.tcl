# CLOCK TREES
# The router's tree builder takes the level's skew limit, slew aims and sink cluster size, and spends no skew
# on timing. Left to its default it kept 330 ps of the top's tree for skew on purpose, where every register
# must come within 0.30 ns of its level's mean arrival. Where the level builds its own trunk, the trees grow
# from the nets that the level lists, and no tree waits for another to spare hold buffers: in shift the chains
# join clk and ring_clk, and the builder then held the top's ring_clk tree back by 1.1 ns, out of the window of
# the partitions' ring_clk registers.
set tree_nets {}
if {[info exists clock_tree_nets] && [llength $clock_tree_nets]} {
    set tree_nets [list -clk_nets $clock_tree_nets -no_tree_balance]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -useful_skew 0 -max_slew $clock_max_slew -max_sink_slew $clock_sink_slew \
    -sink_clustering_size $clock_cluster_size -apply_ndr $clock_rule {*}$tree_nets
