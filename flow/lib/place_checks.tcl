# Placement checks

source $::env(KPD_ROOT)/flow/lib/checks.tcl

# Hold the layout and constraints to the flow's rules
kpd_check_macros
kpd_check_supplies
kpd_read_sdc_strict $::env(KPD_SDC)
kpd_check_constrained

# Report setup and hold slack
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
