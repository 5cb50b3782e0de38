# Expect: sdc FAIL
# Names a register that the design does not have beside one that it has, in one query
source constraints/func.sdc
set_false_path -hold -from [get_pins {u_cfg.ack*/CLK u_cfg.ready_typo*/CLK}] -to [get_clocks ahb_hclk]
