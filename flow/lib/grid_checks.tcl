# Grid checks

foreach library {checks} {
  source $::env(KPD_ROOT)/flow/lib/$library.tcl
}

kpd_check_supplies -floorplanning
kpd_check_macros
