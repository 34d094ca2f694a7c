# Top touch-up on the repaired database
# The routed repair can leave cells that no legalisation placed and pins
# over their slew limit after its last route. On the first layout of
# 39aa29c, the repair's first round took out four useful-skew stages and
# its own skew step then made four new ones under the same names; since
# the round had recorded the old cells by name and master, it held the new
# ones where they were made, over four registers, and the final stage's
# placement check failed. The same layout ended with one pin over its slew
# limit (321.6 ps against 320) and one router marker. This stage places
# every overlapping cell among the others, which stay locked, resizes the
# driver of each pin over its slew limit on the extracted wires, and routes
# the changed nets again.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
file delete -force $build/5_4_touch.odb $build/5_4_touch.spef
open_stage 5_3_eco 5_3_eco
set_top_layers
set block [ord::get_db_block]

# The routed repair's procedures, read from its script without running it
set channel [open [file join [file dirname [info script]] eco.tcl]]
set command ""
set procedures 0
foreach line [split [read $channel] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
        if {[regexp {^\s*proc\s} $command]} {
            eval $command
            incr procedures
        }
        set command ""
    }
}
close $channel
foreach name {record_cells legalise_and_route route_again slew_violators larger_masters pin_slew} {
    if {[llength [info procs $name]] == 0} {
        error "touch: the routed repair's script defines no $name"
    }
}
puts "touch: $procedures procedures read from the routed repair"

report_stage touch-start

# Cells that overlap others, as the placement check names them
utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
set output [utl::teeStringEnd]
set overlapping {}
foreach {line name} [regexp -all -line -inline {^\s*(\S+) \(\S+\) overlaps \S+ \(\S+\)$} $output] {
    lappend overlapping $name
}
set overlapping [lsort -unique $overlapping]
if {$failed && [llength $overlapping] == 0} {
    error "touch: the placement check failed on no overlap: $message"
}
puts "touch: [llength $overlapping] cells overlap others: [join $overlapping {, }]"

# Pins over their slew limit, each limit in the unit of pin_slew
set violators [slew_violators $reports/5_4_touch_slew.rpt]
puts "touch: [dict size $violators] pins over their slew limit on the extracted wires"

if {[llength $overlapping] > 0 || [dict size $violators] > 0} {
    set routed [record_cells]
    global_route -start_incremental
    foreach name $overlapping {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "touch: no instance $name"
        }
        dict unset routed [$inst getName]
    }
    dict for {pin figures} $violators {
        lassign $figures reported_limit reported_slew
        set limit [expr {$reported_limit * [pin_slew $pin] / $reported_slew}]
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "touch: no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && ![$iterm isOutputSignal]} {
            set inst [[[$iterm getNet] getFirstOutput] getInst]
        }
        if {[$inst isDoNotTouch]} {
            puts "touch: $pin is driven by [$inst getName], which is kept from repair"
            continue
        }
        set from [[$inst getMaster] getName]
        set slew [pin_slew $pin]
        foreach candidate [larger_masters $inst] {
            if {$slew <= 0.9 * $limit} {
                break
            }
            replace_cell [$inst getName] $candidate
            set slew [pin_slew $pin]
        }
        puts [format "touch: %s driven by %s, made %s from %s, slew %.1f ps against its limit of %.1f ps" \
            $pin [$inst getName] [[$inst getMaster] getName] $from $slew $limit]
    }
    legalise_and_route $routed 5_4_touch
    check_placement -verbose
}
write_db $build/5_4_touch.odb
extract_stage 5_4_touch
set left [slew_violators $reports/5_4_touch_slew_after.rpt]
puts "touch: [dict size $left] pins over their slew limit after the touch-up"
check_antennas -report_file $reports/5_4_touch_antennas.rpt

report_stage touch
report_clock_arrivals touch
