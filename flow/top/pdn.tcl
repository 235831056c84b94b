# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails for the band and channel cells, M7 straps over the whole die, pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 and M9 straps under the bumps, 50 um apart for each supply
# The VSS straps come first (centres at 24.2 + 50 k um) and the VDD straps
# 25 um further on; the bumps stand on the M9 straps (signoff/top.toml).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 24.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 24.2

# Vias
# Cuts between M6 and M7 (in the stacks from M2 too) and between M8 and M9
# are spread to meet the deck's via spacing, which pdngen's default arrays
# break (V6.S.1-2-3, 25,213 markers at top-13's sign-off).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lane pins on M6 meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells kpd_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
