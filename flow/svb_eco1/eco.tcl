# Functional ECO on the routed top of release 1.0

source $::env(PROJECT_ROOT)/flow/svb/corners.tcl
source $::env(PROJECT_ROOT)/flow/svb/clock_report.tcl
set release $::env(ECO_RELEASE)
set patch $::env(ECO_PATCH)
file delete -force $build/6_final.odb $build/6_final.spef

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

# Record every cell's master and place before the patch
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take the fill out, so that the new cells find free sites
remove_fillers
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
detailed_placement -max_displacement {60 60}
check_placement
puts "eco: new cells legalised"

# Repair on estimated wires for the new nets, the start cells held
# Only the new cells may be sized, and both repairs work without margin,
# so that they act on what the patch broke and leave the released
# layout's own near misses (hold at FF +4.3 ps) as they are.
set new_names [lmap inst $eco_new_cells {$inst getName}]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
estimate_parasitics -placement
read_release_parasitics
report_stage eco-placed
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 0
report_stage eco-repaired
unset_dont_touch [get_cells *]

# Legalise what the repair added, then unlock the start cells
detailed_placement -max_displacement {60 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        incr new_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $routed_nets} {
                lappend routed_nets $net
            }
        }
    }
}
puts "eco: $new_cells cells added with the repair, [llength $routed_nets] nets to route"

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
    lassign [dict get $start $name] master location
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

# Write the final views of the layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "eco: written"

# Report on the extracted wires
extract_stage 6_final
report_stage eco
report_clock_arrivals eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/eco1_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 > $reports/eco1_hold.rpt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
