# Top repair on the routed database
# First the clock nets routed wider than the kit allows are routed again at
# their layers' width and the wires extracted. Then setup, slew and hold are
# repaired on the extracted wires, the new and resized cells are legalised
# around the routed ones, which stay locked, and only the nets whose pins
# changed or moved are routed again.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] skew.tcl]
file delete -force $build/5_3_eco.odb $build/5_3_eco.spef
open_stage 5_2_route 5_2_route
set_top_layers
set block [ord::get_db_block]

# Worst setup and hold slack over both corners
proc worst_slack {side} {
    set worst {}
    foreach corner {slow fast} {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    }
    return [tcl::mathfunc::min {*}$worst]
}

# Route the given nets again
# Their wires are taken up, the incremental global route gives them guides,
# and the detailed route mends them. The passes are capped, so that markers
# the full route could not clear do not hold the repair for hours; the
# count left is reported.
proc route_again {nets report} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $nets] nets to route again"
    # The pins' access points are worked out again for every cell, since
    # the new cells take access from unmoved neighbours, and the router then
    # stopped three times with DRT-1231 on such a neighbour's pin.
    pin_access
    global_route -end_incremental -congestion_report_file $::reports/congestion_$report.rpt
    # The router can stop with DRT-1231 on a pin beside the new cells whose
    # net was not touched: that net's wires are taken up too, and the route
    # runs again.
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::reports/${report}_drc.rpt -droute_end_iter 20 -verbose 1} message]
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
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$::block findInst [string map {\\ {}} $inst_name]]
            }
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
    if {[file exists $::reports/${report}_drc.rpt]} {
        set file [open $::reports/${report}_drc.rpt]
        set markers [llength [regexp -all -inline {violation type} [read $file]]]
        close $file
    }
    puts "eco: routed with $markers router markers"
}
# Each cell's master and place, before a repair
proc record_cells {} {
    set routed {}
    foreach inst [$::block getInsts] {
        dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $routed
}

# Legalise the new and resized cells around the recorded ones and route the
# nets of every cell whose master or place changed
proc legalise_and_route {routed report {extra_nets {}}} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
            && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    connect_supplies
    detailed_placement -max_displacement {100 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net $extra_nets {
        dict set changed [$net getName] $net
    }
    route_again [dict values $changed] $report
}

# Pins over their slew limit on the present wires, each with its limit and
# slew in the report's unit
# The report is read back line by line; a line that names a violation but
# does not parse stops the stage.
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set violators {}
    foreach line $lines {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            error "eco: cannot read the slew report line '$line'"
        }
        dict set violators $pin [list $limit $slew]
    }
    return $violators
}

# The larger cells of a driver's family and threshold voltage, smallest first
# The kit names a cell by its function, its drive and its threshold voltage
# (INVx1_ASAP7_75t_L), so a family is the masters that share the name but
# for the drive.
proc larger_masters {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $name -> function drive flavour]} {
        return {}
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $other_name -> other_function other_drive other_flavour]
                || $other_function ne $function || $other_flavour ne $flavour} {
                continue
            }
            set kept 1
            foreach pattern $::top_dont_use {
                if {[string match $pattern $other_name]} {
                    set kept 0
                }
            }
            set other_area [expr {[$other getWidth] * [$other getHeight]}]
            if {$kept && $other_area > $area && [lsearch -exact -index 0 $sizes $other_name] < 0} {
                lappend sizes [list $other_name $other_area]
            }
        }
    }
    return [lmap pair [lsort -integer -index 1 $sizes] {lindex $pair 0}]
}

# Registers on port paths that the routed tree clocks too far from the mean
# Sign-off holds every register on a port path within 5% of the period
# (47.15 ps) of the mean clock arrival of the top's registers at each
# corner. In make-signoff-8 u_loader.word_last, which act_tlast reaches,
# came 49.7 ps after the mean at SS: its leaf hangs on a branch net whose
# other loads lie 80 um away. Such a register is clocked from another leaf
# net of the same clock gate, or of the ungated tree, whose registers
# arrive within 15 ps of the mean at both corners, the nearest such leaf
# driver within 40 um. The scan controls and the scan chains are left out,
# since sign-off holds them to 500 ps in shift mode only.
set port_skew_limit 47.15
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 40} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "?[$inst getName]"
        }
        set net [$input getNet]
    }
    return ?
}
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![string match scan_* $name]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set names {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        dict set names [$inst getName] $inst
    }
    return [dict values $names]
}
# Offsets from the mean at slow and fast, in ps, of every register clock pin
proc register_offsets {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set offsets {}
    dict for {pin corners} $pins {
        set pair {}
        foreach corner {slow fast} {
            lappend pair [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
        }
        dict set offsets [string map {\\ {}} [sta::get_full_name $pin]] $pair
    }
    return $offsets
}
proc report_port_skew {stage} {
    set offsets [register_offsets]
    set worst {0 0}
    set worst_name {"" ""}
    foreach inst [port_registers] {
        set key [string map {\\ {}} [$inst getName]]/CLK
        if {![dict exists $offsets $key]} {
            continue
        }
        foreach index {0 1} {
            set offset [lindex [dict get $offsets $key] $index]
            if {abs($offset) > abs([lindex $worst $index])} {
                lset worst $index $offset
                lset worst_name $index [$inst getName]
            }
        }
    }
    puts [format "%s: port registers at most %.1f ps from the mean at slow (%s) and %.1f ps at fast (%s), limit %.2f ps" \
        $stage [lindex $worst 0] [lindex $worst_name 0] [lindex $worst 1] [lindex $worst_name 1] $::port_skew_limit]
}
proc port_registers_over {margin} {
    set offsets [register_offsets]
    set over {}
    foreach inst [port_registers] {
        set key [string map {\\ {}} [$inst getName]]/CLK
        if {![dict exists $offsets $key]} {
            continue
        }
        lassign [dict get $offsets $key] slow fast
        if {max(abs($slow), abs($fast)) > $::port_skew_limit - $margin} {
            lappend over [list $inst $slow $fast]
        }
    }
    return $over
}
proc rehook_port_registers {over} {
    set offsets [register_offsets]
    # Leaf nets: the nets that clock registers, with their registers' mean
    # offsets and their domain
    set leaves {}
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm CLK]
        set key [string map {\\ {}} [$inst getName]]/CLK
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $offsets $key]} {
            continue
        }
        dict lappend leaves [[$iterm getNet] getName] [dict get $offsets $key]
    }
    set nets {}
    set moved 0
    foreach entry $over {
        lassign $entry inst slow fast
        set iterm [$inst findITerm CLK]
        set domain [clock_domain $iterm]
        lassign [$inst getLocation] x y
        set best NULL
        set best_distance [ord::microns_to_dbu 40]
        set best_offsets {}
        dict for {net_name pairs} $leaves {
            set net [$::block findNet $net_name]
            if {$net eq [$iterm getNet] || [llength $pairs] > 30} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set means {}
            foreach index {0 1} {
                set sum 0.0
                foreach pair $pairs {
                    set sum [expr {$sum + [lindex $pair $index]}]
                }
                lappend means [expr {$sum / [llength $pairs]}]
            }
            if {max(abs([lindex $means 0]), abs([lindex $means 1])) > 15.0} {
                continue
            }
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance && [clock_domain [lindex [$net getITerms] end]] eq $domain} {
                set best $net
                set best_distance $distance
                set best_offsets $means
            }
        }
        if {$best eq "NULL"} {
            puts [format "eco: %s is %.1f ps from the mean at slow and %.1f ps at fast, and no leaf of %s within 40 um is near the mean" \
                [$inst getName] $slow $fast $domain]
            continue
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $best
        lappend nets $old $best
        incr moved
        puts [format "eco: %s, %.1f ps from the mean at slow and %.1f ps at fast, clocked from %s (%s, registers %.1f and %.1f ps from the mean), %.1f um away" \
            [$inst getName] $slow $fast [$best getName] $domain {*}$best_offsets [ord::dbu_to_microns $best_distance]]
    }
    puts "eco: $moved registers on port paths clocked from another leaf"
    return [lsort -unique $nets]
}

# Useful-skew stages whose registers came out too late
# The global route stage clocks a capture register later by a BUFx2 stage
# while its arrival at SS stays within 40 ps of the mean on estimates
# (skew.tcl). On the first layout of 548d9ea, detailed routing took four
# such registers of the feeder's mask rows to 50 to 62 ps after the mean,
# the latest of the top's registers, and the skew across the block to
# 104.6 ps by the flow's count against the limit of 100 ps. A stage whose
# registers arrive more than the given offset after the mean at SS is taken
# out, so they are clocked from its input net again, round after round for
# stacked stages; the repair round that follows mends the setup that they
# lose.
proc remove_late_skew_stages {limit} {
    set nets {}
    set removed 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set offsets [register_offsets]
        set late {}
        foreach inst [$::block getInsts] {
            if {![string match useful_skew_* [$inst getName]]} {
                continue
            }
            set latest {}
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                set key [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
                if {![$iterm isOutputSignal] && [dict exists $offsets $key]} {
                    lappend latest [lindex [dict get $offsets $key] 0]
                }
            }
            if {[llength $latest] > 0 && [tcl::mathfunc::max {*}$latest] > $limit} {
                lappend late [list $inst [tcl::mathfunc::max {*}$latest]]
            }
        }
        if {[llength $late] == 0} {
            break
        }
        foreach entry $late {
            lassign $entry inst latest
            set name [$inst getName]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            # The stage was kept from repair when it was made
            $inst setDoNotTouch 0
            $output setDoNotTouch 0
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            lappend nets $input
            incr removed
            puts [format "eco: %s taken out, its registers %.1f ps after the mean at SS" $name $latest]
        }
    }
    puts "eco: $removed useful-skew stages taken out"
    return [lsort -unique $nets]
}

# Leaf trim stages before the weight inputs' capture registers
# Flat timing counts the input budgets from the whole block's mean clock
# arrival, which the tiles put 18.4 ps before the top's at FF in
# make-signoff-9, and it failed hold from weight_tdata[110] there by 5.1 ps.
# On make-signoff-10's detailed route (timed as make-signoff-9's), 78 of the
# 84 weight-input endpoints with less than 22 ps of hold at FF were the
# feeder's input data and key registers, clocked 14.0 to 24.3 ps after the
# top's mean at SS and 7.8 to 14.3 ps at FF behind the tree's leaf trim
# stages, with at least 103.9 ps of setup at SS. Hold buffers for them stand
# among the weight pins: with a 12 ps hold margin on the weight inputs, the
# routed repair's route ended with 22 markers there (make-signoff-10). A
# leaf trim stage that clocks such a register (hold at FF under the given
# limit) is taken out instead, so its registers are clocked from its input
# net, as long as each of its registers then keeps the given setup at SS
# and stays within 37 ps of the mean at both corners; otherwise the stage
# is put back.
proc timing_pin {inst_name pin_name} {
    foreach name [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
        set pin [sta::find_pin "$name/$pin_name"]
        if {$pin ne "NULL" && $pin ne ""} {
            return $pin
        }
    }
    error "eco: no timing pin for $inst_name/$pin_name"
}
proc register_data_pins {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm isInputSignal] && [$mterm getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
                lappend pins [timing_pin [$inst getName] [$mterm getName]]
            }
        }
    }
    return $pins
}
proc remove_weight_leaf_trims {hold_limit setup_floor} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set stages {}
    foreach path [find_timing_paths -path_delay min -from $::weight_inputs -group_path_count 100000 \
                      -endpoint_path_count 1 -scenes fast] {
        if {[$path slack] >= $hold_limit * 1e-12} {
            continue
        }
        set inst [sta::sta_to_db_inst [[$path pin] instance]]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} {
            continue
        }
        set stage [[[$clock getNet] getFirstOutput] getInst]
        if {[string match clock_leaf_trim_* [$stage getName]]} {
            dict set stages [$stage getName] $stage
        }
    }
    set nets {}
    set removed 0
    dict for {stage_name stage} $stages {
        set input [[$stage findITerm A] getNet]
        set output [[$stage findITerm Y] getNet]
        set marks [list [$input isDoNotTouch] [$output isDoNotTouch] [$stage isDoNotTouch]]
        $input setDoNotTouch 0
        $output setDoNotTouch 0
        $stage setDoNotTouch 0
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        sta::worst_slack_cmd max
        set worst_setup 1
        set paths [find_timing_paths -to [register_data_pins [lmap iterm $loads {$iterm getInst}]] \
                       -path_delay max -scenes slow -group_path_count 1]
        foreach path $paths {
            set worst_setup [expr {min($worst_setup, [$path slack])}]
        }
        set farthest 0.0
        foreach iterm $loads {
            set pin [timing_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            foreach corner {slow fast} {
                set offset [expr {([dict get $arrival core_clk $corner] - [dict get $means $corner]) * 1e12}]
                set farthest [expr {max($farthest, abs($offset))}]
            }
        }
        if {$worst_setup < $setup_floor * 1e-12 || $farthest > $::port_skew_limit - 10} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            lassign $marks input_mark output_mark stage_mark
            $input setDoNotTouch $input_mark
            $output setDoNotTouch $output_mark
            $stage setDoNotTouch $stage_mark
            puts [format "eco: %s kept: without it its registers would have %.1f ps of setup at SS and be up to %.1f ps from the mean" \
                $stage_name [expr {$worst_setup * 1e12}] $farthest]
            continue
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        $input setDoNotTouch [lindex $marks 0]
        lappend nets $input
        incr removed
        puts [format "eco: %s taken out before %d registers, setup %.1f ps at SS, at most %.1f ps from the mean" \
            $stage_name [llength $loads] [expr {$worst_setup * 1e12}] $farthest]
    }
    puts "eco: $removed of [dict size $stages] leaf trim stages before weight-input captures taken out"
    return [lsort -unique $nets]
}

# Tiles whose clock pins the routed trunk reaches early
# The tree balances the tiles' branches on placement estimates. In
# make-signoff-9 the tiles' leads there spread 12.8 ps at SS, with every
# tile's last trim stage already the slowest buffer, and after routing
# their clock pins spread from 506.0 to 521.3 ps at SS: the three earliest
# tiles' first registers set the low end of the skew across the block
# (99.7 ps against 100 in flat timing), and at FF the tiles' registers came
# 17 to 26 ps before the top's mean, which moves flat timing's reference
# register for the port budgets. A tile whose clock pin arrives more than
# the given time before the latest tile's at SS on the extracted wires
# gets a BUFx2 stage before its last trim stage, beside it, where the
# wires are short; the stage stays only if it at least halves the tile's
# distance from the latest, and it is kept from repair. On that layout's
# detailed route, the stage added 17.0 to 17.2 ps at SS.
proc tile_clock_arrival {iterm} {
    # Arrivals are read from the search as it stands: bring it up to date
    # after the change first.
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$iterm getInst] getName]/core_clk"]
    return [clock_arrival_slow $pin]
}
proc delay_early_tiles {threshold ceiling} {
    # Delaying a tile also moves flat timing's reference for the port
    # budgets later, which costs the inputs setup at SS there. Where the
    # tiles' registers already come more than the ceiling after the top's
    # mean at SS by their views, no tile is delayed: on this RTL's detailed
    # route they came 21.8 ps after it, the step delayed two tiles and
    # took them to 26.1 ps.
    lassign [tile_clock_paths $::env(TILE_LIB_SLOW)] shortest longest
    lassign [::clock_arrival::measure core_clk] name registers means
    set top_mean [expr {[dict get $means slow] * 1e12}]
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_tile_* [$inst getName]]} {
            lappend pins [$inst findITerm core_clk]
        }
    }
    if {[llength $pins] != 8} {
        error "eco: [llength $pins] tile clock pins found, not 8"
    }
    set arrivals {}
    foreach iterm $pins {
        dict set arrivals $iterm [tile_clock_arrival $iterm]
    }
    set tile_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] * 1e12 / 8 + ($shortest + $longest) / 2}]
    if {$tile_mean - $top_mean > $ceiling} {
        puts [format "eco: the tiles' registers come %.1f ps after the top's mean at SS by their views; no tile is delayed" \
            [expr {$tile_mean - $top_mean}]]
        return {}
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set nets {}
    set added 0
    foreach iterm $pins {
        set tile [[$iterm getInst] getName]
        set before [dict get $arrivals $iterm]
        set gap [expr {($latest - $before) * 1e12}]
        if {$gap < $threshold} {
            continue
        }
        set trim [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match *_trim_* [$trim getName]]} {
            puts "eco: $tile is driven by [$trim getName], not a trim stage, and is left"
            continue
        }
        set trim_input [$trim findITerm A]
        set input [$trim_input getNet]
        # The tree's nets and stages are kept from repair, which the
        # database also holds against any change of their pins: the marks
        # are lifted for the change and put back.
        set kept_net [$input isDoNotTouch]
        set kept_trim [$trim isDoNotTouch]
        $input setDoNotTouch 0
        $trim setDoNotTouch 0
        set name clock_delay_$tile
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        $trim_input disconnect
        $trim_input connect $output
        [$buffer findITerm Y] connect $output
        lassign [$trim getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        connect_supplies
        set after [tile_clock_arrival $iterm]
        set delay [expr {($after - $before) * 1e12}]
        if {abs($gap - $delay) > $gap / 2} {
            $trim_input disconnect
            $trim_input connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            $input setDoNotTouch $kept_net
            $trim setDoNotTouch $kept_trim
            puts [format "eco: %s's clock pin %.1f ps before the latest tile's at SS; a stage of %.1f ps was tried and taken out" $tile $gap $delay]
            continue
        }
        $input setDoNotTouch $kept_net
        $trim setDoNotTouch $kept_trim
        $buffer setDoNotTouch 1
        $output setDoNotTouch 1
        lappend nets $input $output
        incr added
        puts [format "eco: %s's clock pin %.1f ps before the latest tile's at SS, %s adds %.1f ps" $tile $gap $name $delay]
    }
    set after {}
    foreach iterm $pins {
        lappend after [expr {[tile_clock_arrival $iterm] * 1e12}]
    }
    puts [format "eco: %d tiles delayed, tile clock pins %.1f to %.1f ps at SS" $added \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
    return $nets
}

report_stage eco-start
report_port_skew eco-start
report_clock_arrivals eco-start

# Narrow the clock nets routed at double width
# A tree built with a double-width rule has wires of twice the minimum width
# on M4 to M7, which the kit's rules forbid (M5.W.3 and its kind). Such nets
# take a rule of double spacing at the layers' own width. A pin of each taken
# off and put back makes it a net that the incremental global route routes.
set widened {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
            lappend widened $net
            break
        }
    }
}
puts "eco: [llength $widened] clock nets of double width"
if {[llength $widened] > 0} {
    create_ndr -name clock_trunk_narrow -spacing *2 -width *1
    set narrow [$block findNonDefaultRule clock_trunk_narrow]
    global_route -start_incremental
    foreach net $widened {
        $net setNonDefaultRule $narrow
        set iterm [lindex [$net getITerms] end]
        $iterm disconnect
        $iterm connect $net
    }
    route_again $widened 5_3_eco_clock
    write_db $build/5_3_eco_clock.odb
    extract_stage 5_3_eco_clock
    report_stage eco-clock
}

# Setup margin on the stream inputs
# Flat timing's reference register for the port budgets can also sit later
# than the top's, when the tiles run late: on this RTL's detailed route the
# tiles' registers came 21.3 ps after the top's mean at SS by their views,
# flat timing put the whole block's mean 10.6 ps after the top's, and
# weight_tuser[21] into u_feeder.in_flight[1] had +0.9 ps of setup there
# against +11.5 ps in the top's own terms. The routed repair therefore
# repairs the stream inputs' setup against a maximum arrival 12 ps later
# than the SDC's budgets (470, 380, 330 and 420 ps). This only tightens the
# flow's target.
proc apply_input_setup_margin {} {
    set margin 12
    foreach {inputs budget} [list $::weight_inputs 470 $::act_inputs 380 $::res_inputs 330 $::accept_inputs 420] {
        set_input_delay {*}$::core_outside -max -add_delay [expr {$budget + $margin}] $inputs
    }
    puts "skew: stream inputs repaired for setup against a maximum arrival $margin ps past their budgets"
}

# Repair the scan and stream inputs' hold, and the stream inputs' setup, with margin
apply_scan_hold_margin
apply_input_setup_margin

# Repair once, then route the changed cells' nets again
# The repair records the routed cells, repairs slew, setup and hold on the
# extracted wires, legalises the new and resized cells around the others,
# which stay locked, and routes only the nets whose pins changed or moved.
# Hold takes 8 ps of margin: on top-route-4, 106 endpoints had less than
# 8 ps at FF and 1,880 less than 15 ps, and the 1,984 buffers of a 15 ps
# margin did not route in 7 passes. The first round is the only one that
# inserts buffers for setup and moves clocks; a second round below works on
# the extracted wires by sizing, with hold buffers. The repair times
# the nets that it changes on global-route estimates, not on extracted
# wires (the resizer's post-route parasitics, OpenROAD issue "RSZ/DRT: call
# incremental DRT when updating parasitics from detailed routing"), and on
# top-eco-2 a second round that way took setup at SS from -19.6 ps to
# -42.7 ps after routing, while its repair had estimated -2.3 ps.
set guard 2
set rehooked {}
for {set round 1} {$round <= 1} {incr round} {
    global_route -start_incremental
    set rehooked [remove_late_skew_stages 45.0]
    set rehooked [concat $rehooked [rehook_port_registers [port_registers_over 10]]]
    set rehooked [concat $rehooked [remove_weight_leaf_trims 22.0 40.0]]
    # The cells are recorded once the late stages are gone: recorded
    # before, in make-signoff-9, the four stages that skew_late_captures
    # made below took the names of four that had been taken out, were taken
    # for routed cells and were held unlegalised over four registers.
    set routed [record_cells]
    report_clock_arrivals eco-clocks
    # The repair times the nets that it changes on global-route estimates
    # and the others on the extracted wires. Without an estimate set, it
    # timed them by the wire-load model (EST-0027): top-eco-3's routed
    # repair estimated +7.0 ps of setup at SS where the extraction then gave
    # -40.2 ps.
    estimate_parasitics -global_routing
    read_parasitics 5_2_route
    # Slew and load are repaired at their limits. The resizer cannot put a
    # buffer before a cell kept from repair (an output port's buffer) and
    # stops (RSZ-3006): with 10% of margin in make-signoff-3, and at the
    # limits on the first layout of 548d9ea. The nets into such cells are
    # held out of this repair, and the slew step of the second round
    # resizes their drivers on the extracted wires.
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
                lappend held $net
                break
            }
        }
    }
    foreach net $held {
        $net setDoNotTouch 1
    }
    repair_design
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "eco: slew and load repaired, [llength $held] nets into cells kept from repair held out"
    repair_timing -setup -setup_margin 5 -skip_last_gasp
    # Captures with less than 15 ps are clocked later: in top-route-6 the
    # repair estimated +8.2 ps of setup at SS where the extraction then gave
    # -1.7 ps, on the feeder's mask rows, whose own paths had time to spare.
    skew_late_captures 15
    # The tiles are balanced here, beside the other clock stages of the
    # round. Their new nets have no global route yet: before the estimate
    # from global routes they stopped it (EST-0005), and between it and
    # repair_design, repair_design (EST-0104).
    set rehooked [concat $rehooked [delay_early_tiles 8.0 10.0]]
    report_clock_arrivals eco-tiles
    repair_timing -setup -setup_margin 5 -skip_last_gasp
    repair_timing -hold -hold_margin 8
    report_stage eco-repaired-$round
    legalise_and_route $routed 5_3_eco_$round $rehooked
    write_db $build/5_3_eco.odb
    extract_stage 5_3_eco
    report_stage eco-$round
}
# Touch up on the extracted wires, and resize drivers over their slew limit
# The first round times the nets that it changes on global-route estimates,
# which run optimistic once those nets are routed: in top-route-7 it
# estimated +2.1 ps of setup at SS and +8.1 ps of hold at FF, and the
# extraction gave -3.5 ps (a weight input into u_feeder.in_first) and
# -1.4 ps (a loader register into an SRAM's write data, behind the hold
# buffers that the round had put in). The second round repairs setup by
# sizing alone, so that the routed nets keep their shape, and hold with
# its margin, on the extracted wires. In top-route-6 the first round also
# left two inverters of the smallest size over the 320 ps limit at SS
# (330.5 and 325.0 ps), and one in top-route-7: each driver that the
# extraction puts over its limit takes the smallest larger cell of its
# function that brings it 10% inside its limit on the extracted wires.
# Both go into one route of the changed nets: in top-route-7 the route of
# the one resized driver's two nets began with 10,344 markers in its first
# pass and took 44 minutes.
proc pin_slew {pin} {
    set slew [get_property [get_pins $pin] slew_max]
    if {![string is double -strict $slew]} {
        error "eco: no slew for $pin"
    }
    return $slew
}
if {![file exists $build/5_3_eco.odb]} {
    write_db $build/5_3_eco.odb
    if {[llength $widened] > 0} {
        file copy -force $build/5_3_eco_clock.spef $build/5_3_eco.spef
    } else {
        file copy -force $build/5_2_route.spef $build/5_3_eco.spef
    }
}
set retime [expr {[worst_slack max] < $guard || [worst_slack min] < $guard}]
set violators [slew_violators $reports/5_3_eco_slew.rpt]
puts "eco: [dict size $violators] pins over their slew limit on the extracted wires"
if {$retime || [dict size $violators] > 0} {
    set routed [record_cells]
    global_route -start_incremental
    if {$retime} {
        estimate_parasitics -global_routing
        read_parasitics 5_3_eco
        repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
        repair_timing -hold -hold_margin 8
        report_stage eco-repaired-2
        set violators [slew_violators $reports/5_3_eco_slew.rpt]
        puts "eco: [dict size $violators] pins over their slew limit after the second round"
    }
    # Each limit in the unit of pin_slew, taken before any driver changes,
    # with the share of it that the fix aims at
    set limits {}
    dict for {pin figures} $violators {
        lassign $figures reported_limit reported_slew
        dict set limits $pin [list [expr {$reported_limit * [pin_slew $pin] / $reported_slew}] 0.9]
    }
    # The pins of the cells that this round added or changed, on estimated
    # wires, are held to three quarters of the kit's 320 ps, since this is
    # the stage's last route: in make-signoff-8 a hold buffer of this round
    # read under its limit on the estimate and 367 ps once extracted, at the
    # end of 177 um of wire from the port buffer that drives it.
    set estimated 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {![$iterm isOutputSignal]} {
                lappend pins $iterm
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} {
                    lappend pins $load
                }
            }
        }
        foreach iterm $pins {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $limits $pin]} {
                continue
            }
            if {[catch {pin_slew $pin} slew]} {
                puts "eco: $pin of a changed cell has no slew: $slew"
                continue
            }
            if {$slew <= 0.75 * 320.0} {
                continue
            }
            dict set limits $pin {320.0 0.75}
            incr estimated
        }
    }
    puts "eco: $estimated pins of changed cells over 240 ps on estimated wires"
    set repeaters 0
    dict for {pin figures} $limits {
        set slash [string last / $pin]
        set inst NULL
        set iterm NULL
        if {$slash > 0} {
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
        }

        # Resize the net's driver when the pin is a load
        # In make-signoff-7 the first run of this stage resized thirteen
        # loads of one NAND2x1's net, which left each at 490 ps.
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && ![$iterm isOutputSignal]} {
                set driver NULL
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    foreach term [$net getITerms] {
                        if {[$term isOutputSignal]} {
                            set driver [$term getInst]
                        }
                    }
                }
                set inst $driver
            }
        }
        set slew [pin_slew $pin]
        lassign $figures limit share
        if {$inst eq "NULL"} {
            puts "eco: $pin is not driven by a cell"
            continue
        }
        # A port buffer is kept from repair: a repeater halfway along the
        # wire drives the load instead
        if {[$inst isDoNotTouch]} {
            if {$iterm eq "NULL" || [$iterm isOutputSignal] || $slew <= $share * $limit} {
                puts "eco: $pin is driven by [$inst getName], which is kept from repair"
                continue
            }
            lassign [$inst getLocation] driver_x driver_y
            lassign [[$iterm getInst] getLocation] load_x load_y
            set repeater_name eco_repeater_$repeaters
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $repeater_name]
            set output [odb::dbNet_create $block ${repeater_name}_net]
            [$repeater findITerm A] connect [$iterm getNet]
            $iterm disconnect
            $iterm connect $output
            [$repeater findITerm Y] connect $output
            $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
            $repeater setPlacementStatus PLACED
            incr repeaters
            puts [format "eco: %s driven by %s, which is kept from repair, now behind %s halfway, slew %.1f ps before" \
                $pin [$inst getName] $repeater_name $slew]
            continue
        }
        set from [[$inst getMaster] getName]
        foreach candidate [larger_masters $inst] {
            if {$slew <= $share * $limit} {
                break
            }
            replace_cell [$inst getName] $candidate
            set slew [pin_slew $pin]
        }
        puts [format "eco: %s driven by %s, made %s from %s, slew %.1f ps against its limit of %.1f ps" \
            $pin [$inst getName] [[$inst getMaster] getName] $from $slew $limit]
    }
    report_stage eco-resized
    legalise_and_route $routed 5_3_eco_2
    write_db $build/5_3_eco.odb
    extract_stage 5_3_eco
    report_stage eco-2
    set left [slew_violators $reports/5_3_eco_slew_after.rpt]
    puts "eco: [dict size $left] pins over their slew limit after the second round"
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt

# Report on the extracted wires
report_stage eco
report_clock_arrivals eco
report_port_skew eco
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 > $reports/eco_hold.rpt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
