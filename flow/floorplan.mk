# Floorplan, macro placement and power grid settings

# Outline, pins and scan swap
export PRE_FLOORPLAN_TCL = $(DBA_FLOW)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(DBA_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(DBA_FLOW)/floorplan_post.tcl
export DBA_UTILIZATION = 52

# Core outline of release 1.0, pinned: die 332.748 x 92.340 um with the core at (1.080, 2.160) um
export DBA_CORE_WIDTH = 330.588
export DBA_CORE_HEIGHT = 88.020
export DBA_CHANNEL = 4.0
export DBA_HALO = 2.0
export DBA_SLIVER = 5.0

# North and south pin spans of release 1.0, pinned with the outline: half a track pitch outside the
# first and last tracks (102.876 and 223.356 um on M5) that its floorplan gave. The floorplan sizes its
# logic columns from the synthesized area, and these spans would otherwise follow the inner
# register-file columns and move with the RTL. The east and west spans lie between end columns that
# keep their places.
export DBA_PIN_SPANS = north 102.852 223.380 south 102.852 223.380

# Timing repair margins: setup is met with 50 ps to spare at the 1.30 ns base period. The flow's
# hold figure at the fast corner after global routing was 2.3 ps above sign-off's on the routed
# layout (+3.2 against +0.9 ps, run routed-clock-leaves), so 10 ps of hold margin covers it. At
# 20 ps, 18,496 endpoints lay inside the margin after the tree.
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Macros
export MACRO_PLACEMENT_TCL = $(DBA_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DBA_FLOW)/macro_check.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export TAPCELL_TCL = $(DBA_FLOW)/tapcell.tcl
export PDN_TCL = $(DBA_FLOW)/pdn.tcl
export POST_PDN_TCL = $(DBA_FLOW)/supply_check.tcl

# Routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
