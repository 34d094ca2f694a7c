# Flow-only timing targets shared by the top's global route and routed repair

# Hold margin on the scan and stream inputs
# Flat timing counts the input budgets from the whole block's mean clock
# arrival, whose reference register sits earlier than the top's alone: on
# top-route-4 it found -24.5 ps of hold at FF in shift mode from
# scan_in[33], where sign-off with the tiles' models found -6.6 ps, and on
# top-eco-2 -9.4 ps at FF in shift mode from act_tdata[25], where sign-off
# found at least +1.0 ps. The flow therefore repairs the scan inputs and
# the activation, result-ready and accept-ready inputs against a minimum
# arrival 20 ps earlier than the SDC's. The weight inputs are left out. Hold
# buffers on them cost setup (top-grt-8; on the first layout of ea712ab,
# the margin in global route left setup at SS at -19.7 ps) and stand in the
# input band by the weight pins, where the routed repair's route did not
# clear its markers with 20 ps (top-eco-5) or 12 ps (22 markers left,
# make-signoff-10) on them. The routed repair instead takes out the leaf trim stages before the
# weight inputs' capture registers (eco.tcl). This only tightens the flow's
# target.
proc apply_scan_hold_margin {} {
    set margin 20
    set_input_delay {*}$::core_outside -min -add_delay -$margin $::core_scan_in
    set_input_delay {*}$::apb_outside -min -add_delay -$margin $::apb_scan_in
    set_input_delay {*}$::core_outside -min -add_delay -$margin \
        [concat $::act_inputs $::res_inputs $::accept_inputs]
    puts "skew: scan, activation, result-ready and accept-ready inputs repaired for hold against a minimum arrival of -$margin ps"
}

# Move a late capture register's clock towards the mean
# Called after setup repair, a register that still misses setup by the
# margin while its own outputs have time to spare is
# clocked later by a buffer on its clock pin, one leaf net at a time. Its
# clock arrival at SS stays at most 10 ps past the mean of the top's
# registers where it is on a path from an input or to an output, so that
# the registers on port paths keep their window, and at most 40 ps past it
# elsewhere, inside the spread that the block's skew allows. On
# top-route-5 the feeder's mask rows, which capture from the arm step
# through two 16-way selections and launch only paths with 443 ps to
# spare, were clocked 10 to 15 ps before the mean, and missed setup at SS
# by 14.9 ps after detailed routing; the limit of 10 ps had kept them. On
# top-route-4 the feeder's control registers behind weight_tuser were
# clocked about 40 ps before the mean and missed setup by up to 42 ps,
# while paths from them had over 600 ps to spare.
proc clock_arrival_slow {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict get $arrival core_clk slow]
}
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "skew: no instance $name"
    }
    return $inst
}
proc on_port_path {clock_pin data_pin} {
    set from [find_timing_paths -from [all_inputs] -to [list $data_pin] -path_delay max -scenes slow]
    set to [find_timing_paths -from [list $clock_pin] -to [all_outputs] -path_delay max -scenes slow]
    return [expr {[llength $from] > 0 || [llength $to] > 0}]
}
proc skew_late_captures {margin} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set port_limit [expr {[dict get $means slow] + 10e-12}]
    set inner_limit [expr {[dict get $means slow] + 40e-12}]
    # A later search frees the path ends of an earlier one: take the names
    # first.
    set data_pins {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -scenes slow] {
        lappend data_pins [sta::get_full_name [$end pin]]
    }
    set leaves {}
    foreach data_pin $data_pins {
        set inst_name [string range $data_pin 0 [expr {[string last / $data_pin] - 1}]]
        set clock_pin [sta::find_pin $inst_name/CLK]
        if {$clock_pin eq "NULL" || $clock_pin eq ""} {
            continue
        }
        # A clock gate's enable is left alone: a later gate clocks all its
        # registers later.
        if {[string match ICG* [[[db_inst $inst_name] getMaster] getName]]} {
            continue
        }
        set after [lindex [find_timing_paths -from [list $clock_pin] -path_delay max -scenes slow] 0]
        if {$after ne "" && [$after slack] < 200e-12} {
            continue
        }
        set net [[[db_inst $inst_name] findITerm CLK] getNet]
        dict lappend leaves [$net getName] $inst_name
        set ::skew_data_pin($inst_name) $data_pin
        set ::skew_limit($inst_name) [expr {[on_port_path $clock_pin $data_pin] ? $port_limit : $inner_limit}]
    }
    set count 0
    dict for {net_name insts} $leaves {
        set insts [lsort -unique $insts]
        for {set stage 0} {$stage < 3} {incr stage} {
            set clock_pins {}
            set worst 1
            set latest 0
            set limit 1
            set x 0
            set y 0
            foreach inst_name $insts {
                set pin [sta::find_pin $inst_name/CLK]
                lappend clock_pins $pin
                set latest [expr {max($latest, [clock_arrival_slow $pin])}]
                set limit [expr {min($limit, $::skew_limit($inst_name))}]
                set data_pin [sta::find_pin $::skew_data_pin($inst_name)]
                if {$data_pin eq "NULL" || $data_pin eq ""} {
                    error "skew: no pin $::skew_data_pin($inst_name)"
                }
                set end [lindex [find_timing_paths -to [list $data_pin] -path_delay max -scenes slow] 0]
                if {$end ne ""} {
                    set worst [expr {min($worst, [$end slack])}]
                }
                set location [[db_inst $inst_name] getLocation]
                set x [expr {$x + [lindex $location 0]}]
                set y [expr {$y + [lindex $location 1]}]
            }
            if {$worst >= $margin * 1e-12 || $latest + 25e-12 > $limit} {
                break
            }
            set n [llength $insts]
            set current [[[db_inst [lindex $insts 0]] findITerm CLK] getNet]
            set serial 0
            while {[[ord::get_db_block] findInst useful_skew_$serial] ne "NULL"} {
                incr serial
            }
            set name useful_skew_$serial
            # The buffer is made in the database, since insert_buffer
            # legalises it at once and stops with a floating-point
            # exception where no detailed placement has run in the session,
            # as in the routed repair. The stage's next legalisation places
            # it.
            set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
            # The net takes a name of its own: with the buffer's name, the
            # written netlist declared a wire and a cell of one name, which
            # Yosys refused and extraction left unannotated (top-route-6).
            set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $current
            [$buffer findITerm Y] connect $output
            foreach inst_name $insts {
                set clock_iterm [[db_inst $inst_name] findITerm CLK]
                $clock_iterm disconnect
                $clock_iterm connect $output
            }
            $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
            $buffer setPlacementStatus PLACED
            connect_supplies
            set_dont_touch [get_cells $name]
            incr count
            puts [format "skew: %s before %s on %s (worst %.1f ps, clock at %.1f ps, limit %.1f ps)" \
                $name [join $insts {, }] $net_name [expr {$worst * 1e12}] [expr {$latest * 1e12}] [expr {$limit * 1e12}]]
        }
    }
    puts "skew: $count buffers for useful skew"
}


# Straighten the failing paths
# A gate on a failing setup path that lies outside the box between the pin
# that drives it on the path and the pin that it drives on the path is
# moved to the nearest point of that box, when that is more than 5 um
# away; legalisation then finds it a site. The gate's other nets may get
# longer, and the setup repair that follows times them. On make-signoff-3
# the weight-input path ran from the feeder's logic at x = 134 um back to an
# AND3x4 at x = 59 um and out again to u_feeder.in_final at x = 138 um, two
# nets of 17.6 and 25.3 fF on a path that missed setup by 38 ps.
proc pin_point {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [[ord::get_db_block] findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [db_inst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}
proc straighten_critical_paths {} {
    set reach [ord::microns_to_dbu 5]
    set moved {}
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -scenes slow] {
        set names {}
        foreach pin [[$end path] pins] {
            lappend names [get_full_name $pin]
        }
        # The path's pins run from its start to its end: a gate's input pin
        # and output pin stand next to each other, with the pin that drives
        # it before them and the pin that it drives after them. A clock gate
        # has a GCLK pin and no CLK pin, and stays out, as a register does.
        # The clock's pins come first on a path from a register: start
        # after the last clock pin.
        set first 1
        for {set i 0} {$i < [llength $names]} {incr i} {
            if {[string match */CLK [lindex $names $i]]} {
                set first [expr {$i + 2}]
            }
        }
        for {set i $first} {$i + 2 < [llength $names]} {incr i} {
            set in [lindex $names $i]
            set out [lindex $names [expr {$i + 1}]]
            set slash [string last / $in]
            if {$slash < 0 || [string range $out 0 $slash] ne [string range $in 0 $slash]} {
                continue
            }
            set inst_name [string range $in 0 [expr {$slash - 1}]]
            if {[dict exists $moved $inst_name]} {
                continue
            }
            set inst [db_inst $inst_name]
            set master [$inst getMaster]
            if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [$master isBlock]
                    || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
                continue
            }
            lassign [pin_point [lindex $names [expr {$i - 1}]]] x1 y1
            lassign [pin_point [lindex $names [expr {$i + 2}]]] x2 y2
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set tx [expr {min(max($cx, min($x1, $x2)), max($x1, $x2))}]
            set ty [expr {min(max($cy, min($y1, $y2)), max($y1, $y2))}]
            if {abs($tx - $cx) + abs($ty - $cy) <= $reach} {
                continue
            }
            lassign [$inst getLocation] ox oy
            $inst setLocation [expr {$ox + $tx - $cx}] [expr {$oy + $ty - $cy}]
            dict set moved $inst_name 1
            puts [format "straighten: %s (%s) from (%.1f, %.1f) to (%.1f, %.1f) um, slack %.1f ps" \
                $inst_name [$master getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] \
                [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] [expr {[$end slack] * 1e12}]]
        }
    }
    puts "straighten: [dict size $moved] gates moved"
    return [dict size $moved]
}

# Strengthen delay cells that drive long wires
# The tree stage repairs hold with the kit's delay cells (HB1xp67 to
# HB4xp67), which give more delay for their area than BUFx2, so that the
# input band by the weight pins holds fewer cells (top-grt-11). Hold repair
# puts its cell halfway between the driver and the load, and a delay cell
# has the drive of the weakest buffer: on a 16 fF wire one gave about
# 300 ps of slew and 196 ps of delay at SS. Each delay cell whose output
# slew at SS passes the limit (in ps) becomes a BUFx2, and the hold repair
# that follows makes up the delay. Called after each hold repair of the
# tree stage and, on placement estimates, at the start of global route.
proc strengthen_delay_cells {limit} {
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
            continue
        }
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        if {$slew > $limit} {
            $inst swapMaster $buffer
            incr count
        }
    }
    # The swaps leave the wire estimates stale: a later estimate from the
    # global route stopped with EST-0104 until they were made again here.
    if {$count > 0} {
        estimate_parasitics -placement
    }
    puts "skew: $count delay cells on long wires became BUFx2"
    return $count
}

# Repair slew and load inside their limits
# A net that the router or a later repair lays anew can come out slower
# than its estimate: in make-signoff-4 a 48-load scan-enable net came to
# 282 to 290 ps at SS on global-route estimates, 302 ps after detailed
# route and 334 ps after the routed repair had laid its wires again, against
# the 320 ps limit. The repair at the limit comes first. Then, with a
# margin, the nets that load a cell kept from repair (a port's buffer) are
# left out, since the resizer cannot put a buffer before such a load and
# stops (RSZ-3006, make-signoff-3); it skips a net that is kept from repair.
proc repair_design_with_margin {margin} {
    repair_design
    set held {}
    foreach net [[ord::get_db_block] getNets] {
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
    puts "skew: slew and load repaired $margin% inside their limits, [llength $held] nets into kept cells left at the limits"
    repair_design -slew_margin $margin -cap_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}
