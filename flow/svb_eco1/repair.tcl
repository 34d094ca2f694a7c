# Repair of the routed patch on its extracted wires

source $::env(PROJECT_ROOT)/flow/svb/corners.tcl
source $::env(PROJECT_ROOT)/flow/svb/clock_report.tcl
file delete -force $build/6_final.odb $build/6_final.spef
open_stage 5_patch 5_patch
set_top_layers
set block [ord::get_db_block]
report_stage repair-start

# Record every cell's master, place and nets before the repair
remove_fillers
proc cell_record {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [cell_record $inst]
}
global_route -start_incremental

# Repair load and setup on the extracted wires, the changed nets on estimates
# The patch stage repaired on placement estimates, which left the new
# paths 130.4 ps short at SS once routed: the mux outputs that the new
# cones share with the old ones kept their extracted wires in that
# estimate, without the branches to the new loads. Here every net keeps
# its extracted wires until the repair changes it. The margin of 5 ps stays
# below the released layout's least slack (the weight inputs, +5.7 ps at
# SS in this session), and a start cell that the repair widens is put back
# to its own size and kept from the next round, since it is locked in its
# place. No buffer is removed, since a start buffer that goes is a start
# cell removed: the first run of this stage removed one.
estimate_parasitics -placement
read_parasitics 5_patch
repair_design
set kept {}
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        set own [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
        if {[[$inst getMaster] getWidth] != [$own getWidth]} {
            $inst swapMaster $own
            $inst setDoNotTouch 1
            lappend kept $inst
            incr reverted
        }
    }
    puts "repair: round $round put $reverted widened start cells back to their own size"
    report_stage repair-round-$round
    if {$reverted == 0} {
        break
    }
}
foreach inst $kept {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0
report_stage repair-estimated
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1

# Legalise the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
connect_supplies
detailed_placement -max_displacement {60 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Route every net of a cell that is new, or whose master, place or
# connections changed, and every net such a cell had before
set routed_nets {}
set routed_names {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set record [cell_record $inst]
    if {[dict exists $start $name]} {
        set before [dict get $start $name]
        if {$record eq $before} {
            continue
        }
        incr changed_cells
        set nets [concat [dict values [lindex $record 2]] [dict values [lindex $before 2]]]
    } else {
        incr new_cells
        set nets [dict values [lindex $record 2]]
    }
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![dict exists $routed_names $net_name]} {
            lappend routed_nets $net
            dict set routed_names $net_name 1
        }
    }
}
puts "repair: $new_cells cells added and $changed_cells cells changed, [llength $routed_nets] nets to route"
foreach net $routed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
pin_access
global_route -end_incremental -congestion_report_file $reports/eco1_repair_congestion.rpt
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco1_repair_drc.rpt -droute_end_iter 30 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt >= 3 || [llength $pins] == 0} {
        error "repair: detailed route failed: $message"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "repair: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "repair: $pin had no access point, net [$net getName] taken up"
    }
}
if {![design_is_routed]} {
    error "repair: some nets are not routed"
}
set markers 0
if {[file exists $reports/eco1_repair_drc.rpt]} {
    set channel [open $reports/eco1_repair_drc.rpt]
    set markers [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
}
puts "repair: routed with $markers router markers"
check_antennas -report_file $reports/eco1_repair_antennas.rpt

# Fill every gap in the rows, as release 1.0's final stage does
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# Write the final views of the layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "repair: written"

# Report on the extracted wires
extract_stage 6_final
report_stage final
report_clock_arrivals final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/eco1_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 > $reports/eco1_hold.rpt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
