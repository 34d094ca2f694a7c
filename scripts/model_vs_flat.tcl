# Top timed with the tiles' models, by neighbour group

set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set tiles {u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3 u_tile_s4 u_tile_n0 u_tile_n1 u_tile_n2}
set rows {{u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3 u_tile_s4} {u_tile_n0 u_tile_n1 u_tile_n2}}
set start [clock seconds]

proc progress {text} {
    puts [format "model_vs_flat: %s %4d s: %s" $::corner [expr {[clock seconds] - $::start}] $text]
    flush stdout
}

set figures [open $out/figures.csv w]
puts $figures "kind,item,value"

proc figure {kind item value} {
    puts $::figures "$kind,$item,$value"
    flush $::figures
}

# Read the cells of the corner, the SRAM and the tile's model
array set stamp {slow SS typ TT fast FF}
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$stamp($corner)_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(MODEL_TILE_LIB)
progress "Liberty read"

# Link the top with every tile as its model
read_verilog $::env(MODEL_TOP_NETLIST)
link_design svb
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq "" || [$cell liberty_cell] eq "NULL" || [get_property $cell ref_name] ne "svb_tile"} {
        error "$tile is not timed by the svb_tile model"
    }
}
read_spef $::env(MODEL_TOP_SPEF)
progress "linked and parasitics read"

# Constrain the functional mode as flat timing does
set ::clock_tree_built 1
set ::env(SVB_MODE) func
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_TOP_SPEF)
suppress_msg 1010
progress "constraints read"

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

foreach {check side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    figure $check design $worst
    progress "$check worst slack $worst ps"
}

# Select each neighbour group at the tile's pins
# A tile's inputs end in its model's checks, so those groups end at the
# pins. Result slots leave the model's clock-to-output arcs and are taken
# through the pins. Paths inside a tile are in its model only.
set slot_width [expr {[llength [get_pins {u_tile_s0/act_west[*]}]] / 5}]
set groups {}
foreach row $rows {
    set west feeder
    foreach tile $row {
        set short [string range $tile 7 end]
        dict set groups chain_${west}_$short [list -to [get_pins $tile/chain_in_*]]
        set west $short
        set activation {}
        for {set bit 0} {$bit < $slot_width} {incr bit} {
            lappend activation [get_pins "$tile/act_west\[$bit\]"]
        }
        set result {}
        for {set bit 0} {$bit < 17} {incr bit} {
            lappend result [get_pins "$tile/res_west\[$bit\]"]
        }
        dict set groups act_$short [list -to $activation]
        dict set groups result_$short [list -through $result]
        dict set groups credit_$short [list -to [get_pins "$tile/credit_west\[0\]"]]
    }
}

dict for {name selection} $groups {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        set worst {}
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        figure group_endpoints_$check $name [llength $ends]
        if {$worst eq ""} {
            progress "$name: no $check path"
            continue
        }
        figure group_$check $name [format %.1f $worst]
        progress [format "%-16s %-5s worst slack %7.1f ps over %4d endpoints" $name $check $worst [llength $ends]]
        report_checks {*}$selection -path_delay $side -format full_clock_expanded -digits 1 >> $out/groups.rpt
    }
}

figure end run 1
close $figures
progress "done"
