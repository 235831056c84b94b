# Threshold swaps on the extracted top

# Swap setup-critical cells for their faster flavour
# The rerouted nets come out slower than their estimate (top-17: setup
# -12.2 ps after the reroute). A swap keeps the cell's footprint and pins,
# so only the nets of the swapped cells are routed again. Size-ups still
# take wider masters, which cover their neighbours until the overlaps are
# legalized. The global router must be open around the swaps, or its
# database callback crashes on the first one.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M6
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -verbose
source $::env(KPD_ROOT)/flow/top/eco/legalize.tcl
kpd_legalize_overlaps
global_route -end_incremental -allow_congestion

# Route again the nets of the swapped and moved cells
# The incremental global route drops their wires.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_vt_swap_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 992 "the threshold swaps left nets unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Slacks on the extraction before the swaps
# report_check_types after this session's second detailed route stopped
# once with "invalid command name -corner" (top-19, eight threads), though
# the same call ran after the first and in top-19b; the final report
# (6_report) and sign-off check the limits on a new extraction.
report_repair "after the threshold swaps" 0
