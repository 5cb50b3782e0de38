# Generic netlist for the reset check
yosys -import

set top $::env(XRESET_TOP)
set netlist $::env(XRESET_NETLIST)
set include_args {}
foreach folder $::env(XRESET_INCLUDES) {
  lappend include_args -I $folder
}

# Read the ICG and macros as black boxes
read_verilog -lib scripts/xreset_cells.v
read_verilog -sv -lib {*}$::env(XRESET_MACROS)

# Elaborate with default parameters
read_slang --top $top {*}$include_args {*}$::env(XRESET_FILES)
hierarchy -check -top $top

# Map every flop to the four-state register before the gates are lowered. Keep opt_dff out of
# the flow, because it turns a flop with a constant input into that constant from time zero and so
# hides the cycle in which the flop is still unknown.
yosys proc
flatten
memory_map
opt_clean
select -assert-none {t:$*ff*} {t:$*dlatch*} {t:$sr} {t:$mem*} {t:$_*FF*} {t:$_*LATCH*} {t:$_SR_*} \
  %u %u %u %u %u %u {t:$dff} %d
select -assert-none {t:$dff} {r:CLK_POLARITY=0} %i
select -assert-min 1 {t:ICGx1_ASAP7_75t_L}
chtype -map {$dff} xreset_register

# Lower the rest to generic gates
techmap
opt_expr
opt_clean
tee -o [file dirname $netlist]/cells.txt stat

write_verilog -noattr $netlist
