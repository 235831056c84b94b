# Rebuild the supply grid of a routed top
#
# The same straps, with the vias of the current connect rules in PDN_TCL.
# The M2-to-M7 stacks of top-13 and top-14 had V6 arrays at 66 nm pitch
# (34 nm apart), which broke V6.S.1-2-3 at sign-off 25,213 times; at 78 nm
# pitch they meet it. On top-13's routed database the rebuild gave the same
# via count per layer (6,938 stacks), seven cuts a via in place of 8 to 15,
# no separate M3 shape on the stacks, and every other shape unchanged.
# It runs without timing loaded: with Liberty and parasitics read, pdngen
# stopped with ORD-2008 (unknown master term type).
read_db $::env(KPD_GRID_IN)
pdngen -ripup
pdngen -reset
source $::env(PDN_TCL)
pdngen
source $::env(KPD_ROOT)/flow/top/setup.tcl
source $::env(KPD_ROOT)/flow/top/band_grid.tcl
kpd_thin_band_grid
write_db $::env(KPD_GRID_OUT)
