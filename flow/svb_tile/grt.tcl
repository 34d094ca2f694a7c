# Tile global route

source [file join [file dirname [info script]] corners.tcl]
open_stage 4_cts placement
set_tile_layers
file mkdir $build/reports

# Route
pin_access
global_route -verbose -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage grt-route

# Repair slew and load on the routed wires, then legalise and reroute
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 14
global_route -start_incremental
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
puts "grt: repair done"

# Report
estimate_parasitics -global_routing
check_placement -verbose
report_stage grt
report_clock_skew -setup
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
report_design_area

write_db $build/5_1_grt.odb
