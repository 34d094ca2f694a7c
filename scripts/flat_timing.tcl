# Flat timing of the assembled top

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set tiles {u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3 u_tile_s4 u_tile_n0 u_tile_n1 u_tile_n2}
set rows {{u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3 u_tile_s4} {u_tile_n0 u_tile_n1 u_tile_n2}}

set start [clock seconds]

proc progress {text} {
    set seconds [expr {[clock seconds] - $::start}]
    puts [format "flat_timing: %s %s %4d s: %s" $::corner $::mode $seconds $text]
    flush stdout
}

# Write one figure of the session
set figures [open $out/figures.csv w]
puts $figures "kind,item,value"

proc figure {kind item value} {
    puts $::figures "$kind,$item,$value"
    flush $::figures
}

# Convert a time of the timer to ps
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Read the cells of the corner and the SRAM
# The SRAM has one view, which the SDC derates by 10% each way.
array set stamp {slow SS fast FF}
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$stamp($corner)_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
progress "Liberty read"

# Link both netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design svb
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq "" || [get_property $cell ref_name] ne "svb_tile"} {
        error "$tile is not an instance of svb_tile in the top netlist"
    }
}
progress "linked [llength [get_cells -hierarchical *]] instances"

# Read the top's wires, then the tile's wires into each copy
proc read_top_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
}

read_top_parasitics
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
progress "parasitics read"

# Count the drivers whose loads lack parasitics
# A driver with no load, such as a tree's dummy load, needs none. A
# partially annotated driver has loads that its SPEF net does not reach.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set listed {}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $name -> count section]} {
        dict set listed $section $count
        continue
    }
    if {$name eq ""} {
        continue
    }
    if {$section eq ""} {
        error "cannot read the annotation report at '$name'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "cannot find the unannotated driver '$name'"
    }
    if {$section eq "partially unannotated" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
        incr unannotated
        if {$unannotated <= 10} {
            progress "no parasitics on the net of $name ($section)"
        }
    }
}
if {[dict size $listed] != 2} {
    error "cannot read the annotation report: [string range $annotation 0 200]"
}
progress [format "%d unannotated and %d partially annotated drivers, %d of them with loads" \
    [dict get $listed unannotated] [dict get $listed "partially unannotated"] $unannotated]
figure unannotated design $unannotated

# Find the scan enable pins that scan_en drives
# Only the SE pins of scan flops and clock gates may be among them.
if {$mode eq "shift"} {
    set flop_enables {}
    set gate_enables 0
    foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
        set cell [[[$pin instance] cell] name]
        if {[get_property $pin lib_pin_name] eq "SE" && [string match SDF* $cell]} {
            lappend flop_enables $pin
        } elseif {[get_property $pin lib_pin_name] eq "SE" && [string match ICG* $cell]} {
            incr gate_enables
        } else {
            error "scan_en reaches [get_full_name $pin] of $cell, which is no scan enable"
        }
    }
    if {![llength $flop_enables]} {
        error "scan_en reaches no scan flop"
    }
}

# Constrain the mode with the tree built
# The SDC chooses its port reference register from the clock arrivals, so
# the parasitics are read before it. The top's are read again after it,
# because OpenSTA times a port load that is set after the parasitics wrongly.
set ::clock_tree_built 1
set ::env(SVB_MODE) $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_top_parasitics
progress "constraints read"

# Suppress the warning that the two clocks share no period
# The timer repeats it at every path search, and their crossings are
# bounded by set_max_delay.
suppress_msg 1010

# Move the shift mode's scan_en constant from the port to the scan flops
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind a clock gate untimed in shift. The gates'
# test enables are left free instead, and they pass the clock as in silicon.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $flop_enables
    progress "scan_en held at 1 on [llength $flop_enables] scan flops, left free on $gate_enables clock gates"
}

# Find the clock arrival at every register
# Each arrival is the midpoint of the early and late latency of the active
# edge, as the SDC's port budgets count it.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        if {[dict size $corners] != 1} {
            error "expected one corner in the session, found [dict keys $corners]"
        }
        dict set arrivals [get_full_name $pin] [list $clock [sta::time_sta_ui [lindex [dict values $corners] 0]] $pin]
    }
}
set registers [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach pin $registers {
    if {![dict exists $arrivals [get_full_name $pin]]} {
        incr unclocked
        if {$unclocked <= 10} {
            progress "no clock at [get_full_name $pin]"
        }
    }
}
progress "[llength $registers] register clock pins, $unclocked without a clock"
figure unclocked design $unclocked

# Report the spread and the mean of the core_clk arrivals
# Banks are SRAMs on the register tree, reported apart from the registers.
proc spread {name times} {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {[lindex $times end] - [lindex $times 0]}]
    progress [format "%-9s %5d pins, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $name [llength $times] [lindex $times 0] [lindex $times end] $mean $skew]
    figure skew $name [format %.1f $skew]
    figure mean $name [format %.1f $mean]
    return $mean
}

if {$mode eq "func"} {
    array set group_times {}
    dict for {name arrival} $arrivals {
        lassign $arrival clock time pin
        if {$clock ne "core_clk"} {
            continue
        }
        set owner top
        regexp {^(u_tile_[sn][0-9])/} $name -> owner
        if {[[[$pin instance] cell] name] eq "fakeram7_256x256"} {
            set owner banks
        } else {
            lappend group_times(block) $time
        }
        lappend group_times($owner) $time
    }
    foreach name [concat top banks $tiles] {
        if {![info exists group_times($name)]} {
            error "no core_clk register found in $name"
        }
    }
    spread block $group_times(block)
    spread banks $group_times(banks)
    set top_mean [spread top $group_times(top)]
    foreach tile $tiles {
        set mean [spread $tile $group_times($tile)]
        figure offset $tile [format %.1f [expr {$mean - $top_mean}]]

        # Split the tile's mean into its clock pin and its own insertion
        # The pin's arrival is taken at the loads of the tile's core_clk net.
        set times {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/core_clk]] {
            if {[get_property $pin direction] eq "input"} {
                set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                lappend times [sta::time_sta_ui [lindex [dict values [dict get $arrival core_clk]] 0]]
            }
        }
        if {![llength $times]} {
            error "no load found on the core_clk net of $tile"
        }
        set pin_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        progress [format "%-9s clock pin %.1f ps, mean insertion %.1f ps" $tile $pin_time [expr {$mean - $pin_time}]]
        figure pin $tile [format %.1f $pin_time]
        figure insertion $tile [format %.1f [expr {$mean - $pin_time}]]
    }
}

# Name a path end by its startpoint and endpoint
proc path_name {end} {
    set start [get_full_name [[[$end path] start_path] pin]]
    return "$start to [get_full_name [$end pin]]"
}

# Report the whole design
foreach {check side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    set total [ps [sta::total_negative_slack_cmd $side]]
    progress "$check worst slack $worst ps, total negative slack $total ps"
    figure $check design $worst
    figure ${check}_tns design $total
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
        error "no $check path found in the design"
    }
    progress "worst $check path [path_name $end], slack [ps [$end slack]] ps"
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
    report_checks -path_delay $side -format full_clock_expanded -digits 1
}

# Define the neighbour groups by the tile pins that all their paths cross
# A chain group is the hop into a tile's chain input, from the feeder's
# output registers or from the chain register of the tile to the west. An
# activation group is slot 0 of a tile, launched in the strip and crossing
# the tiles to the west. A result group is a tile's own result slot on its
# way to the collector, and a credit group the tile's own credit slot.
# An inside group holds the paths between a tile's own registers.
set slot_width [expr {[llength [get_pins {u_tile_s0/act_west[*]}]] / 5}]
array set tile_registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^(u_tile_[sn][0-9])/} [get_full_name $cell] -> tile]} {
        lappend tile_registers($tile) $cell
    }
}
set groups {}
foreach row $rows {
    set west feeder
    foreach tile $row {
        set short [string range $tile 7 end]
        dict set groups chain_${west}_$short [list -through [get_pins $tile/chain_in_*]]
        set west $short
    }
    foreach tile $row {
        set short [string range $tile 7 end]
        set activation {}
        for {set bit 0} {$bit < $slot_width} {incr bit} {
            lappend activation [get_pins "$tile/act_west\[$bit\]"]
        }
        set result {}
        for {set bit 0} {$bit < 17} {incr bit} {
            lappend result [get_pins "$tile/res_west\[$bit\]"]
        }
        dict set groups act_$short [list -through $activation]
        dict set groups result_$short [list -through $result]
        dict set groups credit_$short [list -through [get_pins "$tile/credit_west\[0\]"]]
        dict set groups inside_$short [list -from $tile_registers($tile) -to $tile_registers($tile)]
    }
}

# Name a group's startpoints by their registers, with bit indices folded
proc startpoints {ends} {
    set names {}
    foreach end $ends {
        set start [get_full_name [[[$end path] start_path] pin]]
        regsub {/[^/]+$} $start {} start
        regsub -all {\[[0-9]+\]} $start {[*]} pattern
        dict incr names $pattern
    }
    set text {}
    dict for {pattern count} $names {
        lappend text "$pattern ($count)"
    }
    return [join $text ", "]
}

if {$mode eq "func"} {
    dict for {name selection} $groups {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths {*}$selection -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
            set endpoints {}
            set worst {}
            foreach end $ends {
                dict set endpoints [get_full_name [$end pin]] 1
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_end $end
                }
            }
            figure group_endpoints_$check $name [dict size $endpoints]
            if {$worst eq ""} {
                progress "$name: no $check path found"
                continue
            }
            figure group_$check $name [format %.1f $worst]
            progress [format "%-16s %-5s worst slack %7.1f ps over %4d endpoints, %s" \
                $name $check $worst [dict size $endpoints] [path_name $worst_end]]
            if {$check eq "setup" && ![string match inside_* $name]} {
                progress "$name worst paths start at [startpoints $ends]"
            }
            report_checks {*}$selection -path_delay $side -format full_clock_expanded -digits 1 >> $out/groups.rpt
        }
    }
}

figure end session 1
close $figures
progress "done"
