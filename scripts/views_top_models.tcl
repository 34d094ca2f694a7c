# Timing model of the routed top

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set start [clock seconds]

proc progress {text} {
    puts [format "views_top_models: %s %4d s: %s" $::corner [expr {[clock seconds] - $::start}] $text]
    flush stdout
}

# Read one corner only
# With several corners loaded, every model gets the slow clock-to-output.
# The tiles are timed by their own view of the corner and the SRAMs by
# their only view.
array set stamp {slow SS typ TT fast FF}
if {![info exists stamp($corner)]} {
    error "VIEWS_CORNER must be slow, typ or fast, not '$corner'"
}
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$stamp($corner)_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(VIEWS_TILE_LIB)

read_db $::env(VIEWS_ODB)
if {[[ord::get_db_block] getName] ne "svb"} {
    error "$::env(VIEWS_ODB) holds [[ord::get_db_block] getName], not svb"
}
read_spef $::env(VIEWS_SPEF)
progress "layout and parasitics read"

# Clocks
# The clock ports have no driving cell, because write_timing_model would
# count it into every arc. The scan controls are left free, so the model
# holds the shift paths too.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]

# Keep the SRAM's 10% because its view has no corners
# The 5% of on-chip variation is left to the chip's own derate of the model.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Check that every tile and SRAM is timed by a view
foreach {master count} {svb_tile 8 fakeram7_256x256 8} {
    set found 0
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        if {[$cell liberty_cell] ne "NULL"} {
            incr found
        }
    }
    if {$found != $count} {
        error "expected $count instances of $master with a view, found $found"
    }
}

write_timing_model -library_name svb_$corner -cell_name svb $out

# Check that the model has arcs on both clocks
set file [open $out]
set text [read $file]
close $file
foreach clock {core_clk apb_clk} {
    set arcs [regexp -all "related_pin\\s*:\\s*\"$clock\"" $text]
    if {$arcs == 0} {
        error "$out has no arc related to $clock"
    }
    progress "$arcs arcs related to $clock"
}
progress "wrote $out"
