# Top floorplan

read_db $::env(TOP_BUILD)/synth/1_synth.odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Snap a length in um down to a grid in um
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the tiles
set tile_master [$db findMaster svb_tile]
set sram_master [$db findMaster fakeram7_256x256]
if {$tile_master eq "NULL" || $sram_master eq "NULL"} {
    error "floorplan: svb_tile or fakeram7_256x256 has no LEF"
}
array set tile_at {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
        continue
    }
    if {![regexp {u_tile_([sn])(\d)$} [$inst getName] -> row position]} {
        error "floorplan: tile [$inst getName] is not named u_tile_s<p> or u_tile_n<p>"
    }
    set tile_at($row,$position) [$inst getName]
}
foreach key {s,0 s,1 s,2 s,3 s,4 n,0 n,1 n,2} {
    if {![info exists tile_at($key)]} {
        error "floorplan: no tile at row position $key"
    }
}
if {[array size tile_at] != 8} {
    error "floorplan: expected 8 tiles, found [array size tile_at]"
}

# Find the banks, numbered by the tile they serve
array set sram_of {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    if {![regexp {(\d+)} [$inst getName] -> bank]} {
        error "floorplan: SRAM [$inst getName] carries no bank number"
    }
    set sram_of($bank) [$inst getName]
}
foreach bank {0 1 2 3 4 5 6 7} {
    if {![info exists sram_of($bank)]} {
        error "floorplan: no SRAM for bank $bank"
    }
}
if {[array size sram_of] != 8} {
    error "floorplan: expected 8 SRAMs, found [array size sram_of]"
}

# Macro sizes
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
puts "floorplan: tile $tile_width x $tile_height um, SRAM $sram_width x $sram_height um"

# Strip widths in um
# The input band holds the weight and activation input registers and the
# APB registers. Each SRAM channel holds four link sequencers with their hold
# registers. The feeder band holds the chain output registers of both rows.
set input_band 12.0
set sram_channel 18.0
set pair_gap 2.0
set feeder_band 12.0
set strip_width [snap [expr {$input_band + 4 * $sram_width + 2 * $sram_channel + $pair_gap + $feeder_band}] 0.432]

# Tile rows
# Tiles in a row stand about 4 um apart on a 0.432 um step, and the north row
# sits on a 2.16 um step, so that both rows keep the tile's pins on their
# tracks.
set tile_gap 4.0
set tile_pitch [snap [expr {$tile_width + $tile_gap + 0.431}] 0.432]
set row_gap 5.0
set north_y [expr {ceil(($tile_height + $row_gap) / 2.16) * 2.16}]
set tie_margin 5.0
set notch_gap 5.0

# Die with the notch, in whole rows and sites
set die_width [expr {ceil(($strip_width + 4 * $tile_pitch + $tile_width + $tie_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($north_y + $tile_height) / 0.27) * 0.27}]
set notch_x [expr {$strip_width + 2 * $tile_pitch + $tile_width + $notch_gap}]
set notch_y $north_y
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f y %.3f, strip %.3f um" \
    $die_width $die_height $notch_x $notch_y $strip_width]

initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Drop the rows on the south and north edges and along the notch
# Their outer rails would lie on the die's edge, where pdngen drops the vias
# to M5 and leaves the row's taps unconnected, or where the rails and their
# vias reach past the die (221 shapes up to 23 nm out on the north edge).
set notch_left [ord::microns_to_dbu $notch_x]
set notch_bottom [ord::microns_to_dbu $notch_y]
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] >= $die_top
        || ([$box yMax] >= $notch_bottom && [$box xMax] > $notch_left)} {
        odb::dbRow_destroy $row
    }
}

# Place the tiles
foreach key [array names tile_at] {
    lassign [split $key ,] row position
    set x [expr {$strip_width + $position * $tile_pitch}]
    set y [expr {$row eq "s" ? 0.0 : $north_y}]
    place_macro -macro_name $tile_at($key) -location [list $x $y] -orientation R0
}

# Check that each link between neighbours runs straight across the channel
set links 0
foreach {row last} {s 4 n 2} {
    for {set position 0} {$position < $last} {incr position} {
        set west [$block findInst $tile_at($row,$position)]
        set east [$block findInst $tile_at($row,[expr {$position + 1}])]
        foreach iterm [$west getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $east} {
                    continue
                }
                set from [$iterm getBBox]
                set to [$other getBBox]
                if {[$from yMin] != [$to yMin] || [$from yMax] != [$to yMax]} {
                    error "floorplan: [$net getName] bends between [$west getName] and [$east getName]"
                }
                $net setDoNotTouch 1
                incr links
            }
        }
    }
}
puts "floorplan: $links links between neighbouring tiles run straight, kept from repair"

# Place the banks
# Each pair of columns faces its channel, the west column mirrored. Banks of
# the far south tiles sit in the east pair, nearest the row heads, and the
# banks of the north tiles sit in the upper places. Stacked banks stand
# 0.96 um apart, because an upper bank's lowest pin abutting the lower bank
# broke the M4 spacing rule.
set sram_gap 0.96
set upper_y [snap [expr {$die_height - $sram_height}] 0.048]
set lower_y [expr {$upper_y - $sram_height - $sram_gap}]
set south_band $lower_y
if {$south_band < 10.0} {
    error "floorplan: the collector band under the SRAMs is only $south_band um"
}
set column_x(0) $input_band
set column_x(1) [expr {$column_x(0) + $sram_width + $sram_channel}]
set column_x(2) [expr {$column_x(1) + $sram_width + $pair_gap}]
set column_x(3) [expr {$column_x(2) + $sram_width + $sram_channel}]
set bank_places {
    1 0 lower  2 1 lower  3 2 lower  4 3 lower
    5 0 upper  6 1 upper  0 2 upper  7 3 upper
}
foreach {bank column level} $bank_places {
    set y [expr {$level eq "upper" ? $upper_y : $lower_y}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $sram_of($bank) -location [list $column_x($column) $y] -orientation $orientation
}

# Keep cells out of the tile channels
for {set position 0} {$position < 4} {incr position} {
    set x [expr {$strip_width + $position * $tile_pitch + $tile_width}]
    create_blockage -region [list $x 0 [expr {$x + $tile_pitch - $tile_width}] $tile_height]
    if {$position < 2} {
        create_blockage -region [list $x $north_y [expr {$x + $tile_pitch - $tile_width}] $die_height]
    }
}

# Keep the notch free on every layer
# The die polygon already blocks every layer outside it, so check that each
# routing layer has its obstruction over the notch.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_left && [$box yMin] <= $notch_bottom
        && [$box xMax] >= [ord::microns_to_dbu $die_width] && [$box yMax] >= [ord::microns_to_dbu $die_height]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        error "floorplan: the notch is open on [$layer getName]"
    }
}

# Insert taps and cut the rows around the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Swap every flop for its scan twin
# SI stays open until placement stitches the chains by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Give each tie load its own tie cell
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Remove the synthesis buffers
remove_buffers

# Put the clock pin at the height of the row channel for the spine
# The pin lies on an M6 track (0.016 um plus a multiple of 0.064 um) and is
# 0.128 um long, above the layer's minimum area, because the router found no
# way into a 0.064 um pin off the track (DRT-0255). The location is the
# pin's centre, so it is set half a pin inside the edge.
set clock_y [expr {0.016 + round((($tile_height + $north_y) / 2 - 0.016) / 0.064) * 0.064}]
place_pin -pin_name core_clk -layer M6 -location [list 0.064 $clock_y] -pin_size {0.128 0.032}

report_design_area
write_db $::env(TOP_BUILD)/2_floorplan.odb
