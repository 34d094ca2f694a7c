# Patch applied to the released database alone

read_db $::env(ECO_RELEASE)/6_final.odb
source $::env(ECO_PATCH)
puts "apply: [llength $eco_new_cells] cells added"
write_db $::env(ECO_OUT)
