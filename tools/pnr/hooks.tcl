# Place-and-route tool hooks

# Build both clock trees with a skew bound. The tool otherwise spends
# skew on timing, and the port registers must stay within sign-off's
# skew rule around the mean arrival.
proc build_clock_trees {} {
  global cts_root_buffer cts_buffers cts_leaf_size cts_leaf_diameter cts_max_skew
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_leaf_size -sink_clustering_max_diameter $cts_leaf_diameter \
    -max_skew $cts_max_skew
}
