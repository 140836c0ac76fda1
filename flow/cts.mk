# Clock tree stage settings

# Tree builder
# CTS_ARGS replaces every other CTS_* variable, so the whole command line is
# given here. The flow's own non-default rule is assigned before global
# routing by clock_nets.tcl, so the tree builder applies none. The builder
# sees no clock gates, because pre_cts.tcl hangs the gated registers on the
# clock ports and post_cts.tcl puts the gates at the leaf level, so its own
# insertion delay estimate of gated subtrees is not used. The cluster size
# of 20 is also the limit of a gate copy's registers in post_cts.tcl.
export CTS_ARGS = -sink_clustering_enable \
                  -no_insertion_delay \
                  -buf_list "BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
                  -root_buf BUFx16f_ASAP7_75t_L \
                  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
                  -sink_clustering_size 20 \
                  -sink_clustering_max_diameter 25 \
                  -apply_ndr none \
                  -repair_clock_nets

# Hooks
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Timing repair
# Repair runs in POST_CTS_TCL, after the SDC is read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
