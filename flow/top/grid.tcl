# Top grid after pdngen

source $::env(KPD_SETUP)
source $::env(KPD_ROOT)/flow/top/band_grid.tcl

kpd_thin_band_grid
source $::env(KPD_ROOT)/flow/lib/grid_checks.tcl
