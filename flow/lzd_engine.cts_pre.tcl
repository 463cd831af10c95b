source flow/cts_pre.tcl

# TREE BUILDER OPTIONS
# As at the top (lzd_top.cts_pre.tcl): the tree builder's latency padding is off, because its own
# estimate of each clock gate's branch left the engine's registers 139.0 ps apart at SS (run 40),
# and its u_prob_store registers 70 ps before the port registers' mean, which cost the reset's
# input paths 52.8 ps of setup. lzd_engine.cts_balance.tcl pads the branches on the timer's
# arrivals instead. The flow takes CTS_ARGS in place of its own arguments.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -no_insertion_delay]
