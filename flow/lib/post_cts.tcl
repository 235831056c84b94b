# Timing repair after the clock tree

source $::env(KPD_ROOT)/flow/lib/checks.tcl

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
kpd_read_sdc_strict $::env(KPD_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
