# Lane after the clock tree

source $::env(KPD_ROOT)/flow/lib/checks.tcl
source $::env(KPD_ROOT)/flow/lane/port_clocks.tcl

# Balance the port registers, then repair as every block does
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)
estimate_parasitics -placement
kpd_balance_port_clocks 25 30
source $::env(KPD_ROOT)/flow/lib/post_cts.tcl
