# Expect: xreset FAIL
# File: rtl/cfg_regs.sv
# Drops the reset term from the CTRL register's clock gate, so CTRL.enable keeps its power-up value
/u_control_gate (/,/);/s/\.enable(control_write | rst)/.enable(control_write)/
