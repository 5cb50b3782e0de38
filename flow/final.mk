# Final report and GDS settings

# The register files ship no GDS, so the merge must allow empty fake cells.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(DBA_FLOW)/final_pre.tcl
