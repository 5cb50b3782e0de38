# DBA engine limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop
[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_128x64 = 3.0

# Scan shift, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.06]

# Fabric clock
[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

# Core clock, base revision
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.30
uncertainty_ns = [0.01, 0.04]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# DBRu reports
[[timing.port]]
name = ["dbru*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# CTI hints
[[timing.port]]
name = ["cti_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Allocation structures and frame timing
[[timing.port]]
name = ["alloc*", "frame_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Pass over 1,024 T-CONTs: 512 cycles with four lanes, scaled to the two lanes
# that the first synthesis set
[[goal]]
figure = "bench_pass_cycles"
max = 1024

# DBRu report to merged credit
[[goal]]
figure = "bench_report_credit_cycles"
max = 11

# Outline fixed at RTL freeze: die 333.180 x 92.340 um
[[goal]]
figure = "die_area_um2"
max = 30766
