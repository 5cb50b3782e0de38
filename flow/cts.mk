# Clock tree settings

# The tree is built from the clock ports by the stock builder with LVT buffers. Timing repair
# runs in POST_CTS_TCL once the SDC has been read again against the built tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DBA_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(DBA_FLOW)/cts_post.tcl

# Leaf clusters of at most 20 sinks within 30 um. With automatic clustering the gated trees got
# leaves of up to 65 um, such as the one under gen_builder[0].u_builder.gen_row[20].row_clk with
# 233 um of wire, 134 um of it on M2 and M3, and 428 ps of slew at its flops at TT against the
# limit of 60 ps (run signoff-routed-two-lanes). The main tree chose 20 sinks within 50 um itself.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
