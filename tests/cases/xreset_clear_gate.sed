# Expect: xreset FAIL
# File: rtl/recon_lane.sv
# Holds the memory-clear counter's clock gate closed during a core reset, so the count stays unknown
/u_clear_gate (/,/);/s/\.enable(clearing | rst)/.enable(clearing \& ~rst)/
