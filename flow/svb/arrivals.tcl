# Top clock arrivals by register group

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set stage $::env(ARRIVAL_STAGE)
open_stage $stage [expr {$stage eq "5_1_grt" ? "global_routing" : ($stage eq "4_cts" ? "placement" : $stage)}]
report_clock_arrivals $stage

# Group the registers by name without their indices
lassign [::clock_arrival::measure core_clk] name pins means
foreach corner {slow fast} {
    array unset groups
    dict for {pin corners} $pins {
        regsub -all {\\?\[[0-9]+\\?\]} [file dirname [sta::get_full_name $pin]] {} group
        regsub {_reg$|\$.*$} $group {} group
        lappend groups($group) [expr {[dict get $corners $corner] * 1e12}]
    }
    set rows {}
    foreach group [array names groups] {
        set values [lsort -real $groups($group)]
        lappend rows [list $group [llength $values] [lindex $values 0] [lindex $values end]]
    }
    puts "$stage: $corner register groups by latest arrival"
    foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
        puts [format "  %-48s %5d %7.1f %7.1f" {*}$row]
    }
    puts "$stage: $corner register groups by earliest arrival"
    foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 5] {
        puts [format "  %-48s %5d %7.1f %7.1f" {*}$row]
    }
}
