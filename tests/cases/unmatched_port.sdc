# Expect: sdc FAIL
# Names a port that the design does not have
source constraints/func.sdc
set_input_delay 100 -clock core_clk [get_ports cti_valid_typo]
