# Lane floorplan

source $::env(KPD_SETUP)

# Insert scan flip-flops
kpd_scan_replace

# Find the six macros
set table [kpd_find_macro fakeram_256x128 *u_rt*]
lassign [kpd_find_numbered_macros fakeram_256x64 u_lb 4] line0 line1 line2 line3
set score_buffer [kpd_find_macro fakeram_256x64 *u_sb*]
if {[llength [kpd_find_macros * *]] != 6} {
  utl::error FLW 940 "the lane holds [llength [kpd_find_macros * *]] macros, not 6"
}

# Place the macro columns on the south edge
# The region table and LB0/LB1 face east, LB2/LB3 and SB face west, so that
# every macro's pins face the logic column that reads it. LB0 and LB2 stand
# on LB1 and LB3, and the rows above the columns run the full width.
# Abutted, the upper macro's edge stood too close to the lower macro's top
# data pins on M4 (two spacing markers in lane-6b), so two rows separate them
# (0.576 um once place_macro snaps the macro to its 48 nm grid).
set columns [kpd_lane_columns]
dict with columns {}
set stack_gap 0.54
set upper [expr {$y0 + $buffer_height + $stack_gap}]
kpd_place_macro $table $table_x $y0 MY
kpd_place_macro $line0 $line01_x $upper MY
kpd_place_macro $line1 $line01_x $y0 MY
kpd_place_macro $line2 $line23_x $upper R0
kpd_place_macro $line3 $line23_x $y0 R0
kpd_place_macro $score_buffer $score_x $y0 R0

# Pin regions on the north edge, over the logic columns
set inset 1.0
set west_region [format "top:%.3f-%.3f" [expr {$table_x + $macro_width + $inset}] [expr {$line01_x - $inset}]]
set middle_region [format "top:%.3f-%.3f" [expr {$line01_x + $macro_width + $inset}] [expr {$line23_x - $inset}]]
set east_region [format "top:%.3f-%.3f" [expr {$line23_x + $macro_width + $inset}] [expr {$x1 - $inset}]]
set_io_pin_constraint -region $west_region -pin_names [kpd_port_names {cfg_* scan_* lane_id*}]
set_io_pin_constraint -region $middle_region -pin_names [kpd_port_names {pix_* clk rst_n}]
set_io_pin_constraint -region $east_region -pin_names [kpd_port_names {kp_*}]
utl::info FLW 941 "pin regions: configuration and test $west_region, pixels $middle_region, records $east_region"
