include = "signoff/dba_engine.limits.toml"
design = "design_eco.json"

# Each round writes a variant of its own, and eco holds the last round with its GDS
[vars]
variant = "eco"
results = "build/flow/results/asap7/dba_engine"
base = "build/flow/results/asap7/dba_engine/base"

[files]
synth = "$base/1_synth.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# The rounds may resize, swap Vt, buffer and move standard cells only
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# Register file: the kit's model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between ahb_hclk and core_clk"

[[allow]]
what = "constant_output"
names = ["alloc0_data[15]", "alloc1_data[15]", "alloc2_data[15]", "alloc3_data[15]"]
reason = "the FWI bit of an allocation structure is always 0"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats a burst as single accesses and ignores protection; only htrans[1] tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["cti_data[24]", "cti_data[25]", "cti_data[26]", "cti_data[27]", "cti_data[28]", "cti_data[29]",
         "cti_data[30]", "cti_data[31]", "cti_data[32]", "cti_data[33]", "cti_data[88]", "cti_data[89]",
         "cti_data[90]", "cti_data[91]", "cti_data[92]", "cti_data[93]", "cti_data[94]", "cti_data[95]",
         "cti_data[96]", "cti_data[97]"]
reason = "a hint needs only the frame of its slot time, bits 25:10 of the field, so the ten fraction bits of each record are unused"

# Clock-domain crossings between the AHB-Lite slave and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_cfg.ack", "u_cfg.core_ready$_SDFF_PP0_"]
reason = "levels of the four-phase request and acknowledge handshake, and the core's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
reason = "held by the slave while req is high; the core loads them only once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ack_error", "u_cfg.ack_rdata"]
reason = "held by the core while ack is high; the slave takes them only once its synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_hreset_n"]
modes = ["func"]
reason = "each reset pin is taken, on both edges, through a two-flop synchronizer in each clock domain, whose output is a synchronous reset"
