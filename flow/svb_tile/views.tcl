# Tile views for the top

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set view $::env(TILE_VIEW)
set views $build/views
file mkdir $views

read_db $build/6_final.odb

# Write the abstract
# M1 to M5 are blocked over the whole outline. The blockage that the tool
# also puts on M6 is dropped, because M6 holds only the supply pins, which
# the top reaches from M7.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/svb_tile.lef
    set file [open $views/svb_tile.lef]
    set text [read $file]
    close $file
    set count [regsub {\n    LAYER M6 ;\n     RECT [^\n]*;} $text {} text]
    if {$count != 1} {
        error "views: expected one M6 blockage in the abstract, found $count"
    }

    # Block M1 to M5 up to the outline
    # The tool leaves the half-micron margins of the core free, and the top's
    # global route then ran 377 um of M2 along them under the south row.
    set die [[ord::get_db_block] getDieArea]
    set outline [format "0 0 %g %g" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    foreach layer {M1 M2 M3 M4 M5} {
        set count [regsub "\n    LAYER $layer ;\n     RECT \[^\n\]*;" $text "\n    LAYER $layer ;\n     RECT  $outline ;" text]
        if {$count != 1} {
            error "views: expected one $layer blockage in the abstract, found $count"
        }
    }
    set file [open $views/svb_tile.lef w]
    puts -nonewline $file $text
    close $file
    puts "views: $views/svb_tile.lef"
    write_verilog $views/svb_tile.v
    puts "views: $views/svb_tile.v"
    exit
}

# Read one corner
array set lib_corner {slow SS typ TT fast FF}
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$lib_corner($view)_nldm_$date
    }
}

# Time the extracted tile and write its model
read_sdc [file join [file dirname [info script]] views.sdc]
read_spef $build/6_final.spef
write_timing_model -library_name svb_tile_$view -cell_name svb_tile $views/svb_tile_$view.lib
puts "views: $views/svb_tile_$view.lib"
