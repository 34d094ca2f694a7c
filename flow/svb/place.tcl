# Top placement

read_db $::env(TOP_BUILD)/2_pdn.odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports/place
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
set_thread_count $::env(TOP_THREADS)

# Find the bands of the strip from the macros
set sram_master [$db findMaster fakeram7_256x256]
set sram_west 1e9
set sram_east 0
set sram_south 1e9
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set sram_west [expr {min($sram_west, [ord::dbu_to_microns [$box xMin]])}]
    set sram_east [expr {max($sram_east, [ord::dbu_to_microns [$box xMax]])}]
    set sram_south [expr {min($sram_south, [ord::dbu_to_microns [$box yMin]])}]
    regexp {(\d+)} [$inst getName] -> bank
    set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst getOrient] eq "MY"} {
        set pin_x [ord::dbu_to_microns [$box xMax]]
        set link_box($bank) [list $pin_x [expr {$middle - 40}] [expr {$pin_x + 16}] [expr {$middle + 40}]]
    } else {
        set pin_x [ord::dbu_to_microns [$box xMin]]
        set link_box($bank) [list [expr {$pin_x - 16}] [expr {$middle - 40}] $pin_x [expr {$middle + 40}]]
    }
}
set south_head [[$block findInst u_tile_s0] getBBox]
set north_head [[$block findInst u_tile_n0] getBBox]
set strip_east [ord::dbu_to_microns [$south_head xMin]]
set band(input) [list 1 1 [expr {$sram_west - 1}] [expr {$top - 1}]]
set band(feeder) [list [expr {$sram_east + 1}] 1 [expr {$strip_east - 1}] [expr {$top - 1}]]
set band(south) [list [expr {$sram_west + 1}] 1 [expr {$strip_east - 1}] [expr {$sram_south - 1}]]
set band(south_head) [list [expr {$sram_east + 1}] [ord::dbu_to_microns [$south_head yMin]] [expr {$strip_east - 1}] [ord::dbu_to_microns [$south_head yMax]]]
set band(north_head) [list [expr {$sram_east + 1}] [ord::dbu_to_microns [$north_head yMin]] [expr {$strip_east - 1}] [ord::dbu_to_microns [$north_head yMax]]]
set band(strip) [list 1 1 [expr {$strip_east - 1}] [expr {$top - 1}]]

# Seed each unit in its part of the strip
# Global placement starts from these places, so the units keep the order of
# the data flow: input registers and APB at the west edge, sequencers beside
# their banks, chain output registers at the row heads, collector and accept
# unit along the south edge.
set unit_bands {
    {u_feeder.in_*} input
    {u_feeder.south_*} south_head
    {u_feeder.north_*} north_head
    {u_feeder.*} feeder
    {u_apb.*} input
    {u_loader.*} input
    {u_commit_sync.*} input
    {u_reset.*} input
    {u_collector.*} south
    {u_accept.*} south
}
expr {srand(1)}
array set seeded {}
set unplaced {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    set box {}
    foreach {pattern unit_band} $unit_bands {
        if {[string match $pattern $name]} {
            set area $unit_band
            set box $band($area)
            incr hits($pattern)
            break
        }
    }
    if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_link\.} $name -> bank]} {
        set area link
        set box $link_box($bank)
        incr hits(link$bank)
    }
    if {$box eq ""} {
        lappend unplaced $inst
        continue
    }
    lassign $box x1 y1 x2 y2
    set x [expr {$x1 + rand() * ($x2 - $x1)}]
    set y [expr {$y1 + rand() * ($y2 - $y1)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set placed($inst) 1
    incr seeded($area)
}

foreach {pattern unit_band} $unit_bands {
    if {![info exists hits($pattern)]} {
        error "place: no cell matches the unit $pattern"
    }
}
foreach bank [array names link_box] {
    if {![info exists hits(link$bank)]} {
        error "place: no link sequencer cell found for bank $bank"
    }
}

# Seed the unnamed gates at the mean of their seeded neighbours
# Synthesis keeps unit names on registers only. Three rounds reach gates up
# to three levels from a register, and the rest start in the middle.
for {set round 0} {$round < 3} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[info exists placed($neighbour)]} {
                    lassign [$neighbour getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        set x [expr {int($sum_x / $count + (rand() - 0.5) * 4000)}]
        set y [expr {int($sum_y / $count + (rand() - 0.5) * 4000)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set placed($inst) 1
        incr seeded(neighbour)
    }
    set unplaced $waiting
}
lassign $band(strip) x1 y1 x2 y2
foreach inst $unplaced {
    set x [expr {$x1 + rand() * ($x2 - $x1)}]
    set y [expr {$y1 + rand() * ($y2 - $y1)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr seeded(strip)
}
foreach area [lsort [array names seeded]] {
    puts "place: $seeded($area) cells seeded by $area"
}

# Spread a clock gate and its registers evenly over the rows of a box
# Cells go in the given order from the south, as many to a row as the rows
# need, evenly apart across it, around the fixed cells and with the row's
# orientation. They stay FIRM through global placement.
proc pack_cells {insts box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set obstacles {}
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$inst isFixed] && [$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2} {
            lappend obstacles [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMin] >= $y1 && [$bbox yMax] <= $y2 && [$bbox xMax] > $x1 && [$bbox xMin] < $x2} {
            lappend rows [list [$bbox yMin] [$bbox xMin] $row]
        }
    }
    set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
    set per_row [expr {([llength $insts] + [llength $rows] - 1) / max(1, [llength $rows])}]
    set waiting $insts
    foreach entry $rows {
        set row [lindex $entry 2]
        set bbox [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$bbox xMin]
        set left [expr {max($x1, $origin)}]
        set right [expr {min($x2, [$bbox xMax])}]
        set step [expr {($right - $left) / $per_row}]
        set x [expr {$origin + ($left - $origin + $site - 1) / $site * $site}]
        set placed 0
        while {[llength $waiting] > 0 && $placed < $per_row} {
            set inst [lindex $waiting 0]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $right} {
                break
            }
            set blocked 0
            foreach obstacle $obstacles {
                lassign $obstacle ox1 oy1 ox2 oy2
                if {$oy2 > [$bbox yMin] && $oy1 < [$bbox yMax] && $ox2 > $x && $ox1 < $x + $width} {
                    set x [expr {$origin + ($ox2 - $origin + $site - 1) / $site * $site}]
                    set blocked 1
                    break
                }
            }
            if {$blocked} {
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$bbox yMin]
            $inst setPlacementStatus FIRM
            incr placed
            set next [expr {$left + $placed * $step}]
            set x [expr {$origin + (max($next, $x + $width + $site) - $origin + $site - 1) / $site * $site}]
            set waiting [lrange $waiting 1 end]
        }
    }
    if {[llength $waiting] > 0} {
        error "place: [llength $waiting] cells do not fit in the box $box"
    }
}

# The registers behind a clock gate, in the order of their names
proc gated_group {gate_name} {
    set gate [[ord::get_db_block] findInst $gate_name]
    if {$gate eq "NULL"} {
        error "place: no clock gate $gate_name"
    }
    set entries {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend entries [list [[$iterm getInst] getName] [$iterm getInst]]
        }
    }
    set registers [lmap entry [lsort -dictionary -index 0 $entries] {lindex $entry 1}]
    set middle [expr {[llength $registers] / 2}]
    return [linsert $registers $middle $gate]
}

# Pack the feeder's gated input and middle registers
# Left to the placer, each group of 148 registers split between two strip
# channels 135 um apart, and its gated tree then came out late and slow. The
# input registers sit in the input band beside the weight pins, which take a
# span of their own at the height of the clock port, and the middle
# registers in the feeder band between the row heads.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_y [ord::dbu_to_microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
set weight_span 20.0
set feeder_groups [list \
    u_feeder.u_in_gate.u_gate [list 2.5 [expr {$clock_y - $weight_span}] [expr {$sram_west - 1.0}] [expr {$clock_y + $weight_span}]] \
    u_feeder.u_mid_gate.u_gate [list [expr {$sram_east + 1.0}] [expr {$clock_y - 10.0}] [expr {$strip_east - 0.5}] [expr {$clock_y + 10.0}]]]
set packed {}
set packed_at {}
foreach {gate box} $feeder_groups {
    set group [gated_group $gate]
    pack_cells $group $box
    lappend packed {*}$group
    foreach inst $group {
        lappend packed_at [$inst getLocation]
    }
    puts "place: [llength $group] cells of $gate packed in [join $box { }] um"
}


# Pack the feeder's input-stage control registers beside its control logic
# These eleven registers take their enables and data from the weight ports
# and the feeder's sequencer, which sit west of the first bank column, and
# feed the middle stage east of the banks. Left to the placer they went to
# the channel east of the second column, 135 um from the weight pins, and
# the port paths crossed the banks three times on their way (top-route-7:
# pin at x = 0.5 um, logic at 51 um, 134 um, 59 um, register at 136 um;
# 331 ps from the pin, setup -3.3 ps at SS). Here they sit in the middle of
# the channel after the first column, level with the foot of the weight
# pins, so that the ports reach them in one crossing and the long wire
# falls between two registers.
set first_column_east 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master && [ord::dbu_to_microns [[$inst getBBox] xMin]] == $sram_west} {
        set first_column_east [expr {max($first_column_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}
set second_column_west 1e9
foreach inst [$block getInsts] {
    set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
    if {[$inst getMaster] eq $sram_master && $west > $first_column_east} {
        set second_column_west [expr {min($second_column_west, $west)}]
    }
}
if {$second_column_west - $first_column_east < 10.0} {
    error "place: no channel of 10 um after the first bank column ($first_column_east to $second_column_west um)"
}
set control_names {
    u_feeder.in_first u_feeder.in_last u_feeder.in_final u_feeder.in_config
    u_feeder.in_mode[0] u_feeder.in_mode[1] u_feeder.word_valid u_feeder.word_link
    u_feeder.word_select[0] u_feeder.word_select[1] u_feeder.word_select[2]
}
set control_registers {}
foreach name $control_names {
    set found {}
    set prefix "$name\$"
    foreach inst [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "place: [llength $found] registers match $name, not one"
    }
    lappend control_registers [lindex $found 0]
}
set channel_middle [expr {($first_column_east + $second_column_west) / 2}]
set weight_foot [expr {$clock_y - $weight_span}]
set control_box [list [expr {$channel_middle - 3.0}] [expr {$weight_foot - 4.0}] [expr {$channel_middle + 3.0}] [expr {$weight_foot + 4.0}]]
pack_cells $control_registers $control_box
foreach inst $control_registers {
    lappend packed $inst
    lappend packed_at [$inst getLocation]
}
puts "place: [llength $control_registers] input-stage control registers packed in [join $control_box { }] um"
# Place the cells to find the pins
global_placement -skip_initial_place -skip_io -density 0.6

# Place the pins of one edge in the order of the cells they reach
# The pin placer fails on the notched die, so each edge's pins are spread
# evenly over the free tracks of their spans and ordered by the mean position
# of their cells. Pins stay on tracks, since one off the tracks left the
# router a jog beside it that it could not make rectangular on M5, and off
# the tracks within 0.144 um of a supply shape at the edge, since a pin in
# line with an M5 strap that ends 0.05 um above it broke the end-of-line
# spacing rule.
proc edge_tracks {edge spans} {
    set block [ord::get_db_block]
    set layer_name [expr {$edge eq "west" ? "M4" : "M5"}]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    set clearance [ord::microns_to_dbu 0.144]
    set reach [ord::microns_to_dbu 1.0]
    set keep_out {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                if {$edge eq "west" && [$box xMin] < $reach} {
                    lappend keep_out [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } elseif {$edge eq "south" && [$box yMin] < $reach} {
                    lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set free {}
    foreach track $tracks {
        set inside 0
        foreach span $spans {
            lassign $span low high
            if {$track >= [ord::microns_to_dbu $low] && $track <= [ord::microns_to_dbu $high]} {
                set inside 1
            }
        }
        foreach range $keep_out {
            if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
                set inside 0
            }
        }
        if {$inside} {
            lappend free $track
        }
    }
    return [list $layer_name $free [llength $keep_out]]
}

proc place_edge_pins {ports edge spans} {
    set entries {}
    foreach port $ports {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set sum 0.0
        set count 0
        foreach iterm [[$bterm getNet] getITerms] {
            set box [[$iterm getInst] getBBox]
            if {$edge eq "west"} {
                set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            } else {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            }
            incr count
        }
        set position [expr {$count ? $sum / $count : 0.0}]
        lappend entries [list $position [$bterm getName]]
    }
    lassign [edge_tracks $edge $spans] layer_name tracks keep_out
    set pins [llength $entries]
    if {[llength $tracks] < 2 * $pins} {
        error "place: $pins pins of the $edge edge have only [llength $tracks] free tracks"
    }
    set slot 0
    foreach entry [lsort -real -index 0 $entries] {
        set offset [ord::dbu_to_microns [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $pins)}]]]
        if {$edge eq "west"} {
            place_pin -pin_name [lindex $entry 1] -layer M4 -location [list 0 $offset] -pin_size {0.2 0.024} -force_to_die_boundary
        } else {
            place_pin -pin_name [lindex $entry 1] -layer M5 -location [list $offset 0] -pin_size {0.024 0.2} -force_to_die_boundary
        }
        incr slot
    }
    puts "place: $pins pins on the $edge edge over [llength $tracks] free $layer_name tracks in [join $spans {, }] um, $keep_out supply shapes kept clear"
}
set weight_low [expr {$clock_y - $weight_span}]
set weight_high [expr {$clock_y + $weight_span}]
place_edge_pins [get_ports weight_*] west [list [list $weight_low $weight_high]]
# The activation handshake feeds the clock-gate enables of the feeder, the
# loader and the accept unit, which are clocked ahead of their registers,
# and the feeder's control logic by the weight band: its two pins take the
# span just below the weight pins. Left to the order of their cells, they
# went to the die's south-west corner, 68 um from that logic.
set handshake [get_ports {act_tvalid act_tready}]
place_edge_pins $handshake west [list [list [expr {$weight_low - 3.0}] [expr {$weight_low - 1.0}]]]
set act_rest {}
foreach port [get_ports {core_rst_n act_*}] {
    if {[get_full_name $port] ni {act_tvalid act_tready}} {
        lappend act_rest $port
    }
}
place_edge_pins $act_rest west [list [list 1.0 [expr {$weight_low - 3.5}]] [list [expr {$weight_high + 1.0}] [expr {$top - 1.0}]]]
place_edge_pins [get_ports {apb_* res_* accept_* scan_*}] south [list [list 1.0 [expr {$strip_east - 2.0}]]]

# Stitch the top's own chains by location
# Each domain's flops are walked in columns of 10 um, up one column and down
# the next, and cut into its chains in order of their ports along the south
# edge. No chain may end on the first stage of a synchroniser, so such a flop
# trades places with the flop before it.
proc port_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach {clock first last} {core_clk 32 37 apb_clk 38 39} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {int($x / 10000)}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend flops [list $column $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set chains [expr {$last - $first + 1}]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    set ports {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend ports [list [port_x "scan_in\[$chain\]"] $chain]
    }
    set index 0
    foreach port [lsort -integer -index 0 $ports] {
        set chain [lindex $port 1]
        set members {}
        foreach entry [lrange $flops $index [expr {$index + $length - 1}]] {
            lappend members [lindex $entry 2]
        }
        incr index $length
        if {[llength $members] > 1 && [string match *first_stage* [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$output getNet]
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {![string match TIELO* [[$tie getMaster] getName]]} {
                error "place: scan_out\[$chain\] is driven by [$tie getName], not by a tie"
            }
            odb::dbInst_destroy $tie
        }
        $output disconnect
        odb::dbNet_destroy $old_net
        $output connect $previous
        puts "place: scan chain $chain on $clock has [llength $members] flops"
    }
}

# Buffer every port and keep the port nets from repair
# buffer_ports leaves out the clocks and the inputs under case analysis,
# so scan_mode gets its buffer by name.
buffer_ports -inputs -outputs
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {[llength [$scan_mode_net getITerms]] > 1 || ![string match BUF* [[[[lindex [$scan_mode_net getITerms] 0] getInst] getMaster] getName]]} {
    insert_buffer -net [$scan_mode_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name port_buffer_scan_mode -net_name scan_mode_buffered
}
set port_nets 0
set unused_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk apb_clk}} {
        continue
    }
    set iterms [$net getITerms]
    set master ""
    if {[llength $iterms] == 1} {
        set master [[[[lindex $iterms 0] getInst] getMaster] getName]
    }
    if {[string match TIE* $master] || [llength $iterms] == 0} {
        incr unused_ports
        continue
    }
    if {![string match BUF* $master]} {
        error "place: port [$bterm getName] meets [llength $iterms] pins, not one buffer"
    }
    $net setDoNotTouch 1
    incr port_nets
}
puts "place: $port_nets ports buffered, their nets kept from repair, $unused_ports tied or unread"

# Hold each port buffer at its pin through global placement
# Timing-driven placement pulled 233 of them more than 10 um inward, up to
# 179 um, and left their port nets, which repair may not touch, far over
# the slew limit.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {[$pin xMin] <= [$core xMin]} {
        set x [expr {[$core xMin] + [ord::microns_to_dbu 0.5]}]
        set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    } else {
        set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
        set y [expr {[$core yMin] + [ord::microns_to_dbu 0.3]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend packed $buffer
    lappend packed_at [$buffer getLocation]
}

# Place the cells against timing
global_placement -skip_initial_place -timing_driven -density 0.6
set moved 0
foreach inst $packed location $packed_at {
    if {[$inst getLocation] ne $location} {
        incr moved
    }
    $inst setPlacementStatus PLACED
}
if {$moved > 0} {
    error "place: global placement moved $moved packed cells"
}
estimate_parasitics -placement
repair_design

# Legalise with a reach of 100 um. repair_design puts a buffer between its
# pins, so one can fall inside a pair of banks (68.5 um wide), beyond the
# default reach of 500 sites (27 um): a scan-enable buffer of the loader
# did so and stopped the placement (DPL-0036).
detailed_placement -max_displacement {100 100}
check_placement -verbose

# Lock the port buffers beside their pins
# Legalisation after the tree's hold repair pushed a weight input's buffer
# 17 um from its pin, and its port net, which repair may not touch, then
# cost 88 ps. Their supplies are joined first, because global_connect
# leaves out cells that are kept from repair.
global_connect
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        $buffer setPlacementStatus LOCKED
        $buffer setDoNotTouch 1
        incr port_buffers
    }
}
puts "place: $port_buffers port buffers locked"

# Repair setup, then the slews that the new buffers left
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_design
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells added since the grid
global_connect
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "place: $open_pins supply pins are still open after global_connect"
}

# Check the supplies with every cell placed
check_power_grid -net VDD
check_power_grid -net VSS

# Report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
set core_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "place: %d cells, %.0f um2 in %.0f um2 of rows, %.1f%%" $cells $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" $setup_slack $setup_total]
puts [format "place: worst hold slack %.1f ps with ideal clocks" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
write_abstract_lef $::env(TOP_BUILD)/3_place_abstract.lef
