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

# One tree from each clock port, with the clock gates as sinks beside the free registers. The gated
# nets get no tree and no insertion delay from the builder, since the project's script gives each
# gate its leaf buffers after the tree (flow/clock_gates.tcl). Left to itself it built a second tree for the 262 gates and
# delayed the free registers' tree by four buffers, about 100 ps at SS, to meet the gated trees
# (release 1.0, clock tree log). The flags repeat the settings above.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} -clk_nets {core_clk ahb_hclk}

# Clock gates are cloned where their registers spread over more than 60 um or number more than 64,
# and each gate that spans more than one leaf of at most 20 registers within 30 um drives leaf buffers
# of its own (flow/clock_gates.tcl). The free registers get leaves of the same size.
export DBA_GATE_SPAN = 60
export DBA_GATE_REGISTERS = 64
export DBA_LEAF_SPAN = 30
export DBA_LEAF_REGISTERS = 20
