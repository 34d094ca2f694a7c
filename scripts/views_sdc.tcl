# Stand-alone SDC of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(VIEWS_LEVEL)
set corners $::env(VIEWS_CORNERS)
set start [clock seconds]

proc progress {text} {
    puts [format "views_sdc: %s %s %4d s: %s" $::level [join $::corners ,] [expr {[clock seconds] - $::start}] $text]
    flush stdout
}

if {$level ni {svb_tile svb}} {
    error "VIEWS_LEVEL must be svb_tile or svb, not '$level'"
}

# Read the cells of each corner
# The top also needs the SRAM's only view and the tile's view of the corner.
array set stamp {slow SS typ TT fast FF}
foreach corner $corners {
    if {![info exists stamp($corner)]} {
        error "VIEWS_CORNERS holds '$corner', which is not slow, typ or fast"
    }
}
if {[llength [info commands suppress_message]]} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
define_corners {*}$corners
foreach corner $corners {
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$stamp($corner)_nldm_$date
        }
    }
    if {$level eq "svb"} {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
        read_liberty -corner $corner [file join $::env(VIEWS_TILE_VIEWS) svb_tile_$corner.lib]
    }
}

# Read the layout in openroad, or the hand-off netlist in sta
if {[info exists ::env(VIEWS_ODB)]} {
    read_db $::env(VIEWS_ODB)
    if {[[ord::get_db_block] getName] ne $level} {
        error "$::env(VIEWS_ODB) holds [[ord::get_db_block] getName], not $level"
    }
} else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $level
}

# Read the wires of every corner
proc read_wires {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(VIEWS_SPEF)
    }
}

read_wires
progress "design and parasitics read"

# Constrain the level
# With VIEWS_SDC_IN the written SDC is read alone, with no mode variable and
# no sourced procedures, as a chip team would read it. Otherwise the
# project's SDC is sourced in the mode of SVB_MODE with the tree built, so
# that its port budgets take their reference registers from this layout.
# With several corners loaded, each reference register is the one nearest
# the mean clock arrival at all of them at once. In a single-corner session
# with VIEWS_WRITTEN_SDC, the late and early clock arrivals of the written
# SDC's registers and of the project SDC's are reported, which bound how far
# the two SDCs' slacks may differ at that corner.
if {[info exists ::env(VIEWS_SDC_IN)]} {
    if {[info exists ::env(SVB_MODE)]} {
        error "SVB_MODE is set, but the written SDC must read without it"
    }
    puts "views_sdc: reading $::env(VIEWS_SDC_IN)"
    read_sdc $::env(VIEWS_SDC_IN)
    puts "views_sdc: read $::env(VIEWS_SDC_IN)"
    if {[llength [info procs ::at_mean_arrival]]} {
        error "the written SDC defines at_mean_arrival, so it is not self-contained"
    }
} else {
    if {![info exists ::env(SVB_MODE)] || $::env(SVB_MODE) ni {func shift}} {
        error "SVB_MODE must be func or shift"
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    # Report each reference register's offset from its clock's mean arrival
    # at every loaded corner.
    if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
        error "the project's SDC chose no reference register"
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set comma [string first , $key]
        set clock [string range $key 0 [expr {$comma - 1}]]
        set label [string range $key [expr {$comma + 1}] end]
        set pin $::clock_arrival::chosen($key)
        lassign [::clock_arrival::measure $clock] name pins means
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach corner $corners {
            if {![dict exists $rising $name $corner] || ![dict exists $means $corner]} {
                error "no arrival of $clock at $label at $corner"
            }
            set offset [expr {([dict get $rising $name $corner] - [dict get $means $corner]) * 1e12}]
            puts [format "views_sdc: reference %s %s %s %.3f ps" $clock $corner $label $offset]
        }
    }

    # Report the written SDC's reference registers' offsets on this
    # session's arrivals, and the late and early clock arrivals of both
    # SDCs' registers, from which the port budgets count
    proc clock_edges {pin clock corner} {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {max min} {
            set found [::clock_arrival::edges $vertex rise $side]
            if {![dict exists $found [list $clock $corner rise]]} {
                error "no $side arrival of $clock at [get_full_name $pin] at $corner"
            }
            lappend times [expr {[dict get $found [list $clock $corner rise]] * 1e12}]
        }
        return $times
    }
    if {[info exists ::env(VIEWS_WRITTEN_SDC)]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set clock [string range $key 0 [expr {[string first , $key] - 1}]]
            foreach corner $corners {
                puts [format "views_sdc: edges %s %s project %.3f %.3f ps" $clock $corner \
                    {*}[clock_edges $::clock_arrival::chosen($key) $clock $corner]]
            }
        }
        set channel [open $::env(VIEWS_WRITTEN_SDC)]
        set text [read $channel]
        close $channel
        set written {}
        foreach {match clock pin_name} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
            dict set written $clock $pin_name
        }
        if {[dict size $written] == 0} {
            error "$::env(VIEWS_WRITTEN_SDC) names no reference register"
        }
        dict for {clock pin_name} $written {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] != 1} {
                error "the written reference register $pin_name is not in the layout"
            }
            lassign [::clock_arrival::measure $clock] name pins means
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            foreach corner $corners {
                if {![dict exists $rising $name $corner] || ![dict exists $means $corner]} {
                    error "no arrival of $clock at $pin_name at $corner"
                }
                set offset [expr {([dict get $rising $name $corner] - [dict get $means $corner]) * 1e12}]
                puts [format "views_sdc: written %s %s %s %.3f ps" $clock $corner $pin_name $offset]
                puts [format "views_sdc: edges %s %s written %.3f %.3f ps" $clock $corner {*}[clock_edges $pin $clock $corner]]
            }
        }
    }
}

# Read the wires again, since a port load set after them is timed wrongly
read_wires
progress "constraints read"

# Report the worst slacks of a single corner in a form the caller compares
if {[llength $corners] == 1} {
    foreach {check side} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        puts [format "views_sdc: slack %s %.3f ps" $check $slack]
    }
    report_checks -path_delay min_max -format full_clock_expanded -digits 1
}

# Write the stand-alone SDC under a title of its own
if {[info exists ::env(VIEWS_SDC_OUT)]} {
    set out $::env(VIEWS_SDC_OUT)
    set names {}
    foreach corner $corners {
        lappend names $stamp($corner)
    }
    write_sdc -no_timestamp -digits 6 $out.body
    set body [open $out.body]
    set file [open $out w]
    puts $file "# $level, $::env(SVB_MODE) mode, stand-alone"
    puts $file "# Written from [file tail $::env(VIEWS_SDC)] on the routed layout. Every port delay"
    puts $file "# counts from the clock pin of its -reference_pin register, the one nearest the"
    puts $file "# mean clock arrival with [join $names {, }] loaded in one session. Times in ps,"
    puts $file "# loads in fF."
    fcopy $body $file
    close $body
    close $file
    file delete $out.body
    progress "wrote $out"
}
