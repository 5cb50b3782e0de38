# Final report and GDS settings

# The register files ship no GDS, so the merge must allow empty fake cells.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(DBA_FLOW)/final_pre.tcl

# Filler cells go in after detailed routing (5_3_fillcell). The ASAP7 platform gives no metal fill
# rules (FILL_CONFIG), so the flow's density fill is off, and the GDS has no metal fill.
export USE_FILL = 0
