# Clock tree settings

# The tree is built from the clock ports by the stock builder with LVT buffers. Timing repair
# runs in POST_CTS_TCL once the SDC has been read again against the built tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DBA_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(DBA_FLOW)/cts_post.tcl
