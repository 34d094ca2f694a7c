# Top fill and final database

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 5_4_touch 5_4_touch

# Fill every gap in the rows
# Only the plain fillers are used, because the decap cells carry M1 shapes
# that can break the spacing to the routed wires. Each flavour has its own,
# so that a gap takes the implant of its neighbours (with the L fillers
# alone, the fill stopped at the first gap between SLVT cells, DPL-0050).
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
connect_supplies
check_placement -verbose
report_design_area
puts "final: rows filled"

# Write the final views of the layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "final: written"

# Report on the extracted wires
extract_stage 6_final
report_stage final
report_clock_arrivals final
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 > $reports/final_hold.rpt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
