# DBA engine scan shift mode

set shift_period 10000

# Clocks
# Both clocks come from the tester at one period and phase, so chains that change domain through a
# lockup latch are timed as a single-clock path.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ahb_hclk -period $shift_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ahb_hclk}]

# Scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
set core_ref [at_mean_arrival core_clk]
set ahb_ref [at_mean_arrival ahb_hclk]

# Core-side ports
set core_inputs [get_ports {cti_valid cti_data[*] dbru*_valid dbru*_data[*] alloc*_ready frame_start
  frame_index[*] scan_en scan_in[*] core_rst_n}]
set core_outputs [get_ports {cti_ready dbru*_ready alloc*_valid alloc*_data[*] alloc*_last scan_out[*]}]
set_input_delay {*}$core_ref -max 2000 $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs
set_output_delay {*}$core_ref -max 2000 $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# AHB-Lite and fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hreset_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_ref -max 2000 $ahb_inputs
set_input_delay {*}$ahb_ref -min 0 $ahb_inputs
set_output_delay {*}$ahb_ref -max 2000 $ahb_outputs
set_output_delay {*}$ahb_ref -min 0 $ahb_outputs

# Clock crossings
# With scan_en at 1 every scan flop loads SI, so the D inputs that take the held-data handshake between
# core_clk and ahb_hclk load nothing while shifting. The hold of the paths from the registers that
# launch a crossing to the other clock is not checked in shift; their setup keeps the shift period.
# Where a chain passes between the clocks, a lockup latch on the launching clock drives the next SI
# pin, and that link starts at the latch and keeps its hold check.
set_false_path -hold -from [get_pins {u_ahb.req*/CLK}] -to [get_clocks core_clk]
# Synthesis names the core's ready register (init_done in the RTL) after its alias core_ready.
set_false_path -hold -from [get_pins {u_cfg.ack*/CLK u_cfg.core_ready$_SDFF_PP0_/CLK}] -to [get_clocks ahb_hclk]

# Reset inputs
# Both resets are asynchronous at the pin and enter 2-flop synchronizers in both domains; the tester
# holds them inactive while shifting. They are bounded to one shift period, and their hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n ahb_hreset_n}]
set_false_path -hold -from [get_ports {core_rst_n ahb_hreset_n}]
