# Functional ECO on the routed top of release 1.0

source $::env(PROJECT_ROOT)/flow/svb/corners.tcl
source $::env(PROJECT_ROOT)/flow/svb/clock_report.tcl
set release $::env(ECO_RELEASE)
set patch $::env(ECO_PATCH)
file delete -force $build/5_patch.odb $build/5_patch.spef

# Open release 1.0's final database with its extracted wires
read_db $release/6_final.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $top_dont_use
proc read_release_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::release/6_final.spef
    }
}
read_release_parasitics
set ::clock_tree_built 1
read_sdc $project_root/constraints/svb.sdc
set_propagated_clock [all_clocks]
read_release_parasitics
set_top_layers
set block [ord::get_db_block]
report_stage eco-start

# Take the fill out, so that the new cells find free sites
remove_fillers

# Record every cell's master, place and nets before the patch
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

# Apply the patch: new cone cells, the changed registers' inputs, the dead cells swept
source $patch
connect_supplies
puts "eco: [llength $eco_new_cells] cells added"

# Remove the nets that the sweep left without pins
set routed_nets {}
foreach name [lsort -unique $eco_changed_nets] {
    set net [eco_find Net $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend routed_nets $net
}
set routed_names {}
foreach net $routed_nets {
    dict set routed_names [$net getName] 1
}
puts "eco: [llength $routed_nets] nets to route"

# Put each new cell at the mean of the cells it connects to
# Placed neighbours count from the start; the new cells settle over a few
# passes, because many of them connect only to other new cells.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $eco_new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [inst_centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $eco_new_cells]} {
    error "eco: [expr {[llength $eco_new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}


# Legalise the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Legalise them with two sites of room on each side, then without
# The means draw the new cones together: legalised tight, 707 of the 1,203
# new cells came to lie in one 20 um square, and the route of that run
# still had 12,169 markers after three passes. Putting each cell in the
# place of a swept cell instead spread the cones over 120 um, and setup at
# SS missed by 48.9 ps after repair. The room spreads each cone around its
# mean over about twice its own area.
set new_names [lmap inst $eco_new_cells {$inst getName}]
set_placement_padding -instances [get_cells $new_names] -left 2 -right 2
detailed_placement -max_displacement {60 60}
set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
check_placement
set bins {}
foreach inst $eco_new_cells {
    lassign [$inst getLocation] x y
    dict incr bins "[expr {$x / 20000}] [expr {$y / 20000}]"
}
puts "eco: new cells legalised, at most [tcl::mathfunc::max {*}[dict values $bins]] in a 20 um square"

# Save the patched and legalised database
write_db $build/6_1_patched.odb

# Repair slew and load on estimated wires, every other net held
# Only the nets that the patch made or touched may be buffered, so that the
# released layout keeps its wiring elsewhere. Synthesis leaves the new
# cones unbuffered, with up to 107 loads on a mux select.
set held {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $routed_names [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "eco: [llength $held] nets held for the repair"
estimate_parasitics -placement
read_release_parasitics
report_stage eco-placed
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
repair_design
foreach net $held {
    $net setDoNotTouch 0
}

# Repair setup and hold of the new paths
# The setup margin of 5 ps is below the released layout's least slack in
# this session (the weight inputs, +5.7 ps at SS), so the repair works only
# on the paths through the new cones. Hold is repaired without margin for
# the same reason (the released layout has +4.3 ps at FF).
# A start cell that the repair makes wider is put back to its own size and
# kept from the next round, since it is locked in its place: in one run the
# repair widened start cells on the new paths, and nine of them then
# overlapped their neighbours. Threshold-voltage swaps keep the width.
set kept {}
report_stage eco-buffered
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
    puts "eco: round $round put $reverted widened start cells back to their own size"
    report_stage eco-round-$round
    if {$reverted == 0} {
        break
    }
}
foreach inst $kept {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0
report_stage eco-repaired
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1

# Legalise what the repair added, then unlock the start cells
detailed_placement -max_displacement {60 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
if {[info exists ::env(ECO_PLACE_ONLY)]} {
    exit
}

# Route every net of a cell that is new, or whose master, place or
# connections changed, and every net such a cell had before
# The repair resizes, swaps pins and clones on the new paths, and each of
# those changes a start cell's pins or nets.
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
puts "eco: $new_cells cells added and $changed_cells start cells changed with the repair, [llength $routed_nets] nets to route"

# Route the touched nets again
# Their wires are taken up and the incremental global route gives them
# guides. The router can stop with DRT-1231 on a pin beside the new cells
# whose net was not touched: that net's wires are taken up too, and the
# route runs again.
foreach net $routed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
pin_access
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco1_route_drc.rpt -droute_end_iter 30 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt >= 3 || [llength $pins] == 0} {
        error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: $pin had no access point, net [$net getName] taken up"
    }
}
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}
set markers 0
if {[file exists $reports/eco1_route_drc.rpt]} {
    set channel [open $reports/eco1_route_drc.rpt]
    set markers [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
}
puts "eco: routed with $markers router markers"
check_antennas -report_file $reports/eco1_antennas.rpt

# Fill every gap in the rows, as release 1.0's final stage does
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# Count what changed against the start
set added 0
set removed 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master location nets
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
dict for {name figures} $start {
    if {![dict exists $present $name] && ![string match FILLER* [lindex $figures 0]]} {
        incr removed
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved, nets routed again [llength $routed_nets]"

# Save the routed patch, then report on the extracted wires
write_db $build/5_patch.odb
puts "eco: written"
extract_stage 5_patch
report_stage eco
report_clock_arrivals eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/eco1_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 > $reports/eco1_hold.rpt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
