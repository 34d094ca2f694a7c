# Tile clock tree

source [file join [file dirname [info script]] corners.tcl]
read_db $build/3_place.odb
source $platform/setRC.tcl
set_dont_use $env(TILE_DONT_USE)
read_sdc $env(TILE_SDC)
set_tile_layers

# Build the tree
# Clock wires are estimated on M5, where the tree is routed, since the
# platform's average clock wire is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
connect_supplies
detailed_placement
puts "cts: tree built"

# Read the SDC again, now with the port budgets against the built tree
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $env(TILE_SDC)
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
report_stage cts-tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 15 -skip_last_gasp
repair_timing -hold -hold_margin 16
puts "cts: repair done"

# Legalise
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
report_stage cts
report_clock_skew -setup
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
report_design_area

write_db $build/4_cts.odb
