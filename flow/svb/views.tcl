# Top hand-off views

set build $::env(TOP_BUILD)
set views $build/views

read_db $build/6_final.odb

# Write the abstract and the netlist
# The abstract is clipped to the notch afterwards by abstract.py.
write_abstract_lef -bloat_occupied_layers $views/svb_abstract.lef
write_verilog $views/svb.v
puts "views: $views/svb_abstract.lef"
puts "views: $views/svb.v"
