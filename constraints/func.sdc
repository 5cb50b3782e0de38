# DBA engine functional mode

# Core clock period in ps: 1300 in the base revision, 1250 for synthesis and the ECO revision
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1300
}
set ahb_period 2000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period $ahb_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ahb_hclk}]

# Scan enable held low in functional operation. The flow reads this file without a sign-off mode and
# leaves scan_en free, so shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc
set core_ref [at_mean_arrival core_clk]
set ahb_ref [at_mean_arrival ahb_hclk]

# CTI hints
set_input_delay {*}$core_ref -max 550 [get_ports {cti_valid cti_data[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {cti_valid cti_data[*]}]
set_output_delay {*}$core_ref -max 550 [get_ports cti_ready]
set_output_delay {*}$core_ref -min 0 [get_ports cti_ready]

# DBRu reports
set_input_delay {*}$core_ref -max 470 [get_ports {dbru*_valid dbru*_data[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {dbru*_valid dbru*_data[*]}]
set_output_delay {*}$core_ref -max 470 [get_ports dbru*_ready]
set_output_delay {*}$core_ref -min 0 [get_ports dbru*_ready]

# Allocation structures and frame timing
set_input_delay {*}$core_ref -max 500 [get_ports {alloc*_ready frame_start frame_index[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {alloc*_ready frame_start frame_index[*]}]
set_output_delay {*}$core_ref -max 500 [get_ports {alloc*_valid alloc*_data[*] alloc*_last}]
set_output_delay {*}$core_ref -min 0 [get_ports {alloc*_valid alloc*_data[*] alloc*_last}]

# Scan ports and core reset
set test_delay [expr {0.2 * $core_period}]
set_input_delay {*}$core_ref -max $test_delay [get_ports {scan_en scan_in[*] core_rst_n}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_en scan_in[*] core_rst_n}]
set_output_delay {*}$core_ref -max $test_delay [get_ports scan_out[*]]
set_output_delay {*}$core_ref -min 0 [get_ports scan_out[*]]

# AHB-Lite and fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hreset_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_ref -max 1000 $ahb_inputs
set_input_delay {*}$ahb_ref -min 0 $ahb_inputs
set_output_delay {*}$ahb_ref -max 1000 $ahb_outputs
set_output_delay {*}$ahb_ref -min 0 $ahb_outputs

# Clock crossings
# Every crossing between core_clk and ahb_hclk is a held-data handshake behind 2-flop synchronizers.
# The data and request are bounded to one core period, and hold between the unrelated clocks is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Reset inputs
# Both resets are asynchronous at the pin and enter 2-flop synchronizers in both domains.
# They are bounded to one core period, and their hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ahb_hreset_n}]
set_false_path -hold -from [get_ports {core_rst_n ahb_hreset_n}]
