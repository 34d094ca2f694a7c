# Top hand-off views

set build $::env(TOP_BUILD)
set views $build/views

read_db $build/6_final.odb

# Write the abstract and the netlist
# The abstract is clipped to the notch afterwards by abstract.py.
write_abstract_lef -bloat_occupied_layers $views/svb_abstract.lef
write_verilog $views/svb.v

# Drop the obstruction on Pad
# The block has no shape on Pad, and the chip reaches the M9 supply pins
# from there.
set file [open $views/svb_abstract.lef]
set text [read $file]
close $file
set count [regsub {\n    LAYER Pad ;(\n     RECT [^\n]*;)+} $text {} text]
if {$count != 1} {
    error "views: expected one Pad obstruction in the abstract, found $count"
}
set file [open $views/svb_abstract.lef w]
puts -nonewline $file $text
close $file
puts "views: $views/svb_abstract.lef"
puts "views: $views/svb.v"
