# Top global route

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] skew.tcl]
open_stage 4_cts placement
set_top_layers
apply_scan_hold_margin

# Make each delay cell of the tree stage that legalisation left on a long
# wire a BUFx2, on placement estimates. The repair below makes up the hold
# with BUFx2.
strengthen_delay_cells 100

# Route
pin_access
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage grt-route

# Repair slew and load on the routed wires, then legalise and reroute
# Legalisation may move a cell up to 100 um, because repair puts wire
# buffers along the route, and one that fell in the middle of a tile had no
# free site within the default reach (DPL-0036). The margin of 25% leaves
# room for the detailed route and the routed repair: on top-eco-3 the
# 13 pins over the limit at SS had 275 to 295 ps at global route and 343 to
# 354 ps after routing, up to 27% more, on long nets from single-strength
# gates to SRAM and tile pins; the margin of 10% had left them.
repair_design_with_margin 25
global_route -start_incremental
connect_supplies
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Straighten the failing paths, then repair setup, then hold at both corners
estimate_parasitics -global_routing
global_route -start_incremental
straighten_critical_paths
connect_supplies
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $reports/congestion_straighten.rpt
estimate_parasitics -global_routing
report_stage grt-straightened
repair_timing -setup -setup_margin 10 -skip_last_gasp
# Clock the capture registers of paths with less than 30 ps later where
# their own paths allow: after global route, detailed route and the routed
# repair have cost such paths 20 to 45 ps (top-route-5, top-eco-3).
global_route -start_incremental
skew_late_captures 30
connect_supplies
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $reports/congestion_skew.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 8
# Setup once more, then hold
# The hold repair pads paths that the setup repair had just met, and the
# setup repair leaves the buffers that it has not seen: on the database of
# make-signoff-5 a BUFx2 that drove 20.3 fF on the weight-input path into
# u_feeder.in_final cost 69 ps, and one more setup pass took setup at SS
# from -39.8 to +11.5 ps in 23 s at 1 thread, and the hold pass after it
# left +3.5 ps at SS and +8.1 ps of hold at FF (top-grt-13).
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 8
# Slew once more, for the nets that the timing repair changed
repair_design_with_margin 25
global_route -start_incremental
connect_supplies
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
puts "grt: repair done"

# Protect the gates of long nets
repair_antennas -iterations 5 -ratio_margin 20
global_route -start_incremental
connect_supplies
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_stage grt
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 > $reports/grt_hold.rpt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/5_1_grt.odb
