# Top clock tree

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] skew.tcl]
read_db $build/3_place.odb
source $platform/setRC.tcl
set_dont_use $top_dont_use
# Free the kit's delay cells for this stage's hold repair (see
# strengthen_delay_cells); the later stages repair hold with BUFx2.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
read_sdc $project_root/constraints/svb.sdc
set_top_layers

set db [ord::get_db]
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]

# Take the tiles and the SRAMs off the core clock
# The tree builder would put both kinds of macro on one tree of their own,
# clocked well apart from the registers. The tiles get branches of their own
# below, and the SRAMs hang on the leaves of the register tree.
set tile_pins {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "svb_tile"} {
        lappend tile_pins $iterm
    } else {
        lappend sram_pins $iterm
    }
}
if {[llength $tile_pins] != 8 || [llength $sram_pins] != 8} {
    error "cts: expected 8 tile and 8 SRAM clock pins on core_clk, found [llength $tile_pins] and [llength $sram_pins]"
}
foreach iterm [concat $tile_pins $sram_pins] {
    $iterm disconnect
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trunk geometry
# The spine runs in the row channel at the height of the clock port. The
# root stands at the middle of the tile clock pins, which lie in columns one
# tile pitch apart, and every branch is four segments of half a pitch.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [centre $port_box] port_x spine_y
set columns {}
foreach iterm $tile_pins {
    lappend columns [[$iterm getBBox] xMin]
}
set columns [lsort -integer -unique $columns]
set first_column [lindex $columns 0]
set last_column [lindex $columns end]
set root_x [expr {($first_column + $last_column) / 2}]
set segment [expr {($last_column - $first_column) / 8}]
foreach column $columns {
    set steps [expr {($column - $root_x) / double($segment)}]
    if {abs($steps - round($steps)) > 0.05 || abs($steps) > 4 || int(round($steps)) % 2 != 0} {
        error "cts: tile clock column at [ord::dbu_to_microns $column] um is off the branch grid"
    }
}
puts [format "cts: root at %.2f %.2f um, segment %.2f um" \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $spine_y] [ord::dbu_to_microns $segment]]

# Move the clock port to the end of the strip's branch while the tree is built
# The tree builder balances its branches from the clock source, so the
# register tree must start where the trunk will drive it. The port returns
# to the west edge before the trunk is built.
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_shape [lindex [$port_pin getBoxes] 0]
set port_layer [$port_shape getTechLayer]
set port_corners [list [$port_shape xMin] [$port_shape yMin] [$port_shape xMax] [$port_shape yMax]]
odb::dbBox_destroy $port_shape
set strip_root_x [expr {$root_x - 4 * $segment}]
odb::dbBox_create $port_pin $port_layer [expr {$strip_root_x - 32}] [expr {$spine_y - 16}] [expr {$strip_root_x + 32}] [expr {$spine_y + 16}]

# Build the register trees of both clocks
# Clock wires are estimated on M5, where the tree is routed, since the
# platform's average clock wire is nearly three times as resistive. The
# clock gates are balanced by levels, because as plain sinks they were
# matched to the registers and their own registers came 90 ps late.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
puts "cts: register trees built"

# Move each tree buffer to the median of its driver and its loads
# The tree builder puts its branch points on a grid over each net's sinks
# and moves those that fall on an SRAM to free rows, which can be far away:
# one run's gated feeder tree, whose registers lie in two channels 135 um
# apart, had a buffer 80 um below both its driver and its loads, and global
# routing made that branch 224 ps late at FF. The median of the pins a buffer
# joins is the point of least wire for both its nets. Three sweeps let the
# moves settle, and legalisation then puts the buffers on free rows nearby.
# The wire buffers that the tree builder's net repair puts on clock nets
# move too: in make-signoff-5 one stood beside its driver in the strip and
# drove nine leaves up to 96 um away, and the registers behind the farthest
# arrived 73 ps after the mean of the top's registers at SS after routing.
proc tree_buffers {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} {
            lappend buffers $inst
        } elseif {[string match wire* $name]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend buffers $inst
            }
        }
    }
    return $buffers
}
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
proc pin_centre {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$iterm getInst] getLocation]
}
set moved_length 0.0
for {set sweep 0} {$sweep < 3} {incr sweep} {
    foreach inst [tree_buffers] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        set driver [$input getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [pin_centre $driver] x y
            lappend xs $x
            lappend ys $y
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} {
            continue
        }
        lassign [$inst getLocation] old_x old_y
        set new_x [median $xs]
        set new_y [median $ys]
        set moved_length [expr {$moved_length + abs($new_x - $old_x) + abs($new_y - $old_y)}]
        $inst setLocation $new_x $new_y
    }
}
connect_supplies

# Legalise with a reach of 100 um, since a moved buffer can lie inside a pair
# of banks, beyond the default reach of 27 um
detailed_placement -max_displacement {100 100}
puts [format "cts: tree buffers moved to their pins' medians, %.0f um in all" [ord::dbu_to_microns [expr {int($moved_length)}]]]

# Return the port to the west edge
odb::dbBox_destroy [lindex [$port_pin getBoxes] 0]
odb::dbBox_create $port_pin $port_layer {*}$port_corners

# Hang each SRAM ahead of the nearest leaf of the register tree
# Each SRAM gets a BUFx4 of its own on the input net of the nearest leaf
# buffer, which clocks it ahead of that leaf's registers, because its inputs
# need 50 ps of hold and the loader's gated registers that drive them arrive
# early. Hung on that net directly, two SRAMs slowed the leaves beside them
# by 100 ps.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [string first core_clk [$net getName]] < 0} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaves [list $inst $net]
    }
}
set sram_buffers {}
foreach iterm $sram_pins {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set best {}
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf inst net
        lassign [centre [$inst getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of the core_clk tree for [[$iterm getInst] getName]"
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set name clock_sram_[llength $sram_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[lmap value [centre [$iterm getBBox]] {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer
    $iterm connect $output
    puts [format "cts: %s on %s behind %s, %.1f um away" [[$iterm getInst] getName] $name [$parent getName] [ord::dbu_to_microns $best_distance]]
}

# Add a clock buffer on a new net
proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_nets $output
    return $output
}
set trunk_nets {}

# Build the spine from the port to the root
# Its buffers stand in the gaps between the SRAM columns and then about one
# pitch apart along the row channel.
set spine_gaps [list [list 0 [ord::microns_to_dbu 1000]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $spine_y || [$box yMax] < $spine_y} {
        continue
    }
    set next {}
    foreach gap $spine_gaps {
        lassign $gap low high
        if {[$box xMax] <= $low || [$box xMin] >= $high} {
            lappend next $gap
            continue
        }
        if {[$box xMin] > $low} {
            lappend next [list $low [$box xMin]]
        }
        if {[$box xMax] < $high} {
            lappend next [list [$box xMax] $high]
        }
    }
    set spine_gaps $next
}
set strip_east [lindex [lsort -integer -index 1 [lrange $spine_gaps 0 end-1]] end 1]
set spine_points {}
foreach gap [lrange $spine_gaps 0 end-1] {
    lassign $gap low high
    if {$high - $low >= [ord::microns_to_dbu 8]} {
        lappend spine_points [expr {($low + $high) / 2}]
    }
}
set pitch [expr {2 * $segment}]
for {set x [expr {$first_column - $segment}]} {$x < $root_x - $segment / 2} {incr x $pitch} {
    lappend spine_points $x
}
set net $core_net
set strip_loads [$core_net getITerms]
foreach iterm $strip_loads {
    $iterm disconnect
}
set index 0
foreach x [lsort -integer $spine_points] {
    set net [add_buffer clock_spine_$index BUFx12_ASAP7_75t_L $x $spine_y $net]
    incr index
}
set root_net [add_buffer clock_root BUFx12_ASAP7_75t_L $root_x $spine_y $net]
puts "cts: spine of $index buffers and the root"

# Build one branch of four segments to a column
# Steps towards the column come first, so no two branches share a place.
proc add_branch {name column} {
    set steps [expr {int(round(($column - $::root_x) / double($::segment)))}]
    set towards [expr {(4 + abs($steps)) / 2}]
    set direction [expr {$steps < 0 ? -1 : 1}]
    set x $::root_x
    set net $::root_net
    for {set step 1} {$step <= 4} {incr step} {
        set x [expr {$x + ($step <= $towards ? $direction : -$direction) * $::segment}]
        set master [expr {$step == 4 ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set net [add_buffer ${name}_$step $master $x $::spine_y $net]
    }
    return $net
}

# Branches to the tiles and to the root of the strip's register tree
foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    set branch_net [add_branch clock_$tile [[$iterm getBBox] xMin]]
    $iterm connect $branch_net
}
set strip_net [add_branch clock_strip $strip_root_x]
foreach iterm $strip_loads {
    $iterm connect $strip_net
    set inst [$iterm getInst]
    lassign [centre [$inst getBBox]] x y
    puts [format "cts: strip tree root %s at %.1f %.1f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
connect_supplies
detailed_placement -max_displacement {100 100}
puts "cts: trunk of [llength $trunk_nets] nets built"

# Read the tile's insertion delay at one corner from its view
# The midpoint of its shortest and longest clock path stands for the mean
# arrival at its registers.
proc tile_insertion {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    foreach side {min max} {
        if {![regexp [string map [list SIDE $side] $pattern] $text -> delay($side)]} {
            error "cts: $file gives no ${side}_clock_tree_path on core_clk"
        }
    }
    return [expr {($delay(min) + $delay(max)) / 2}]
}
set insertion(slow) [tile_insertion $env(TILE_LIB_SLOW)]
set insertion(fast) [tile_insertion $env(TILE_LIB_FAST)]
puts [format "cts: tile insertion delay %.1f ps at slow and %.1f ps at fast" $insertion(slow) $insertion(fast)]

# The tiles' registers are aimed 10 ps after the top's mean at the slow corner
# Flat timing of top-route-6 put the skew across the block at 115.2 ps at
# SS: the earliest tile's first registers (41 ps before that tile's mean,
# which sat 14.5 ps before the block's) against the top's latest leaf (60 ps
# after the top's mean). The top's registers run from about 24 ps before
# their mean to 40 ps after it, where the useful skew stops, and a tile's
# from 41 ps before its mean to 19 ps after it, so tiles 10 ps late leave
# both ends of the block nearer the middle. The same run's flat hold at FF
# failed by 3.5 ps on a weight input timed from a tile register that sat
# 42 ps before the top's capture register.
set tile_later 10.0

# Measure how far the tiles' registers arrive before their aim at one corner
# A tile's registers arrive at its clock pin plus the insertion delay of
# its view. The top's registers count by their mean, as the port budgets do.
proc tile_lead {corner} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set registers [expr {[dict get $means $corner] * 1e12}]
    set lead 0.0
    foreach iterm $::tile_pins {
        set pin [sta::find_pin "[[$iterm getInst] getName]/core_clk"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set tile [expr {[dict get $arrival core_clk $corner] * 1e12 + $::insertion($corner)}]
        set lead [expr {$lead + ($registers + $::tile_later - $tile) / [llength $::tile_pins]}]
    }
    return $lead
}
proc time_trunk {} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    return [tile_lead slow]
}

# Add a trim stage to the early side of the trunk
# Each tile branch gets one buffer before its clock pin, or the strip's
# branch one before the root of its register tree.
set trims 0
proc add_trim {side} {
    global trims
    incr trims
    if {$side eq "tiles"} {
        foreach iterm $::tile_pins {
            set net [$iterm getNet]
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            $iterm disconnect
            $iterm connect [add_buffer [$driver getName]_trim_$trims BUFx4_ASAP7_75t_L $x $y $net]
        }
    } else {
        set loads {}
        foreach iterm [$::strip_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads $iterm
            $iterm disconnect
        }
        set driver [[$::strip_net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set ::strip_net [add_buffer clock_strip_trim_$trims BUFx4_ASAP7_75t_L $x $y $::strip_net]
        foreach iterm $loads {
            $iterm connect $::strip_net
        }
    }
    connect_supplies
    detailed_placement -max_displacement {100 100}
}

# Delay the clock gates whose registers arrive early
# The tree builder clocks every gate as early as a register, so a gate's own
# registers come a whole subtree early and its enable check loses as much.
# A gate gets trim stages before its clock pin while its registers' mean
# arrival is more than one stage ahead of the mean of all registers.
proc gate_leads {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set mean [expr {[dict get $means slow] * 1e12}]
    set sums {}
    dict for {pin corners} $pins {
        set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        for {set level 0} {$level < 12 && $driver ne "NULL"} {incr level} {
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                dict lappend sums [$inst getName] [expr {[dict get $corners slow] * 1e12}]
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set driver [[$input getNet] getFirstOutput]
        }
    }
    set leads {}
    dict for {gate times} $sums {
        dict set leads $gate [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $leads
}
set gate_stage 30.0
set gate_trims 0
time_trunk
dict for {gate lead} [gate_leads] {
    set count [expr {int(round($lead / $gate_stage))}]
    set clock_pin [[$block findInst $gate] findITerm CLK]
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [$clock_pin getNet]
        lassign [[$block findInst $gate] getLocation] x y
        $clock_pin disconnect
        $clock_pin connect [add_buffer clock_gate_trim_$gate_trims BUFx4_ASAP7_75t_L $x $y $net]
        incr gate_trims
    }
}
connect_supplies
detailed_placement -max_displacement {100 100}
time_trunk
set spread {}
dict for {gate lead} [gate_leads] {
    lappend spread $lead
}
puts [format "cts: %d trim stages before clock gates, gated registers now %.1f to %.1f ps ahead of the mean" \
    $gate_trims [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# Delay the leaves of the register trees that arrive early
# The tree builder balances each gated net by its levels alone, so leaves of
# one net that lie far apart differ by up to 90 ps. Every leaf net whose
# registers arrive more than half a stage before the target gets a buffer
# between its driver and its loads, round after round. The target is the
# 90th percentile of the registers' arrivals, because a few late gated groups
# would otherwise set it for all. A stage whose leaf then ends more than a
# stage after the target, or later than the latest register before the
# trims, is taken out again, and that leaf is left alone, because a large
# leaf's stage is far longer than a small one's. A stage delays only the
# registers on its net, not the tree's buffers there: on make-signoff-5's
# placement the loader's data registers got five stacked stages, three of
# them on the nets above their leaves, and came 57 ps after the mean. The
# SRAMs stay ahead of the trims, since their inputs need 50 ps of hold and
# their read paths gain the time.
proc leaf_arrivals {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set leaves {}
    set all {}
    dict for {pin corners} $pins {
        set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
        set time [expr {[dict get $corners slow] * 1e12}]
        dict lappend leaves [$net getName] $time
        lappend all $time
    }
    return [list $leaves [lsort -real $all]]
}
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$iterm isOutputSignal] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [$master getName]]}]
}
proc add_leaf_stage {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            lappend loads $iterm
        }
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    # A stage whose registers lie far from the driver stands among them: in
    # make-signoff-8 a stage at its driver fed one register 80 um away, whose
    # clock pin then had 81 ps of slew at TT against the limit of 60 ps.
    set xs {}
    set ys {}
    set farthest 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend xs $load_x
        lappend ys $load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$farthest > [ord::microns_to_dbu 20]} {
        set x [median $xs]
        set y [median $ys]
        incr ::leaf_stages_among_loads
    }
    set master [expr {[llength $loads] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    foreach iterm $loads {
        $iterm disconnect
    }
    set name clock_leaf_trim_$::leaf_trims
    set output [add_buffer $name $master $x $y $net]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    incr ::leaf_trims
    foreach iterm $loads {
        $iterm connect $output
    }
    return [list $name [$output getName] $net_name]
}
proc remove_leaf_stage {name output_name input_name} {
    set block [ord::get_db_block]
    set output [$block findNet $output_name]
    set input [$block findNet $input_name]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $output
}

# Move the late leaves up the tree
# The tree builder balances by levels, and on make-signoff-5's placement
# its branch to the bank links at the west end was 37 ps behind its sibling
# after two levels: the links' leaves came 50 to 57 ps after the mean of the
# registers on placement estimates and up to 65 ps after it once routed,
# beyond the 47.2 ps that port paths allow. A leaf buffer whose registers
# arrive more than a stage after the target is fed from the net that feeds
# its own driver, one level higher, where that driver is a buffer of the
# tree builder and not a clock gate. A move is kept only if the leaf then
# arrives earlier and no more than a stage before the target; a tree buffer
# that it leaves without a load is taken out. In top-route-6 a leaf of the
# collector stayed behind such a single-load buffer, which the move had
# been barred from emptying, and came 60 ps after the mean once routed.
proc tree_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name]
        || ([string match wire* $name] && [string match BUF* [[$inst getMaster] getName]])}]
}
proc leaf_means {} {
    lassign [leaf_arrivals] leaves all
    set means {}
    dict for {name times} $leaves {
        dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return [list $means $all]
}
set leaf_stage 20.0
set raised 0
set bypassed 0
time_trunk
lassign [leaf_means] means all
set leaf_target [lindex $all [expr {int(0.9 * [llength $all])}]]
puts [format "cts: registers %.1f to %.1f ps before moving late leaves, target %.1f ps" [lindex $all 0] [lindex $all end] $leaf_target]
for {set round 0} {$round < 3} {incr round} {
    set moves {}
    set remaining {}
    dict for {name mean} $means {
        if {$mean - $leaf_target <= $leaf_stage} {
            continue
        }
        set leaf [[$block findNet $name] getFirstOutput]
        if {$leaf eq "NULL" || ![tree_buffer [$leaf getInst]]} {
            continue
        }
        set parent_net [[[$leaf getInst] findITerm A] getNet]
        set parent [$parent_net getFirstOutput]
        if {$parent eq "NULL" || ![tree_buffer [$parent getInst]]} {
            continue
        }
        if {![dict exists $remaining [$parent_net getName]]} {
            dict set remaining [$parent_net getName] [expr {[llength [$parent_net getITerms]] - 1}]
        }
        if {[dict get $remaining [$parent_net getName]] < 1} {
            continue
        }
        set grandparent_net [[[$parent getInst] findITerm A] getNet]
        set grandparent [$grandparent_net getFirstOutput]
        if {$grandparent eq "NULL" || ![tree_buffer [$grandparent getInst]]} {
            continue
        }
        set input [[$leaf getInst] findITerm A]
        $input disconnect
        $input connect $grandparent_net
        dict incr remaining [$parent_net getName] -1
        lappend moves [list $name $mean $parent_net $grandparent_net [$parent_net getName]]
    }
    if {[llength $moves] == 0} {
        break
    }
    time_trunk
    lassign [leaf_means] means all
    set kept 0
    foreach move $moves {
        lassign $move name before parent_net grandparent_net
        set after [dict get $means $name]
        if {$after < $before && $after > $leaf_target - $leaf_stage} {
            incr kept
            continue
        }
        set input [[[[$block findNet $name] getFirstOutput] getInst] findITerm A]
        $input disconnect
        $input connect $parent_net
    }
    incr raised $kept
    # A tree buffer left without a load is taken out
    set emptied {}
    foreach move $moves {
        set parent_net [lindex $move 2]
        if {[lindex $move 4] ni $emptied && [llength [$parent_net getITerms]] == 1} {
            lappend emptied [lindex $move 4]
            odb::dbInst_destroy [[$parent_net getFirstOutput] getInst]
            odb::dbNet_destroy $parent_net
            incr bypassed
        }
    }
    time_trunk
    lassign [leaf_means] means all
    puts [format "cts: late leaf round %d moved %d leaves up and kept %d, registers %.1f to %.1f ps" \
        $round [llength $moves] $kept [lindex $all 0] [lindex $all end]]
}
puts "cts: $raised late leaves moved up the tree, $bypassed tree buffers left without a load taken out"

set leaf_trims 0
set leaf_stages_among_loads 0
set leaf_removed 0
set leaf_frozen {}
set leaf_kept {}
time_trunk
lassign [leaf_arrivals] leaves all
set leaf_target [lindex $all [expr {int(0.9 * [llength $all])}]]
set leaf_ceiling [expr {min([lindex $all end], $leaf_target + $leaf_stage)}]
puts [format "cts: registers %.1f to %.1f ps before leaf trims, target %.1f ps" [lindex $all 0] [lindex $all end] $leaf_target]
for {set round 0} {$round < 8} {incr round} {
    set added {}
    dict for {name times} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$name ni $leaf_frozen && $leaf_target - $mean > $leaf_stage / 2} {
            lappend added [add_leaf_stage $name]
        }
    }
    if {[llength $added] == 0} {
        break
    }
    connect_supplies
    detailed_placement -max_displacement {100 100}
    time_trunk
    lassign [leaf_arrivals] leaves all
    set removed 0
    foreach stage $added {
        lassign $stage name output input
        if {[dict exists $leaves $output] && [tcl::mathfunc::max {*}[dict get $leaves $output]] > $leaf_ceiling} {
            remove_leaf_stage $name $output $input
            lappend leaf_frozen $input
            incr removed
        }
    }
    incr leaf_removed $removed
    foreach stage $added {
        if {[lindex $stage 2] ni $leaf_frozen} {
            lappend leaf_kept $stage
        }
    }
    time_trunk
    lassign [leaf_arrivals] leaves all
    puts [format "cts: leaf trim round %d added %d stages and took out %d, registers %.1f to %.1f ps" \
        $round [llength $added] $removed [lindex $all 0] [lindex $all end]]
}

# Take out every stage whose leaf has since become later than the ceiling
# A later round's stages and legalisation move the earlier rounds' leaves
# too: one run ended 41 ps above the ceiling with no stage taken out.
for {set pass 0} {$pass < 4} {incr pass} {
    set removed 0
    set kept {}
    foreach stage $leaf_kept {
        lassign $stage name output input
        if {[dict exists $leaves $output] && [tcl::mathfunc::max {*}[dict get $leaves $output]] > $leaf_ceiling} {
            remove_leaf_stage $name $output $input
            incr removed
        } else {
            lappend kept $stage
        }
    }
    set leaf_kept $kept
    if {$removed == 0} {
        break
    }
    incr leaf_removed $removed
    connect_supplies
    detailed_placement -max_displacement {100 100}
    time_trunk
    lassign [leaf_arrivals] leaves all
    puts [format "cts: leaf trim clean-up took out %d stages, registers %.1f to %.1f ps" \
        $removed [lindex $all 0] [lindex $all end]]
}
puts [format "cts: %d leaf trim stages (%d added among their registers, far from the driver), registers now %.1f to %.1f ps" \
    [expr {$leaf_trims - $leaf_removed}] $leaf_stages_among_loads [lindex $all 0] [lindex $all end]]

# Balance the tiles against the top's registers at the slow corner
# One stage is timed first, and the rest of the difference is then made up
# in whole stages, one at a time once the stages come out shorter than the
# first.
set lead [time_trunk]
puts [format "cts: tiles lead their aim, %.0f ps after the top's registers, by %.1f ps" $tile_later $lead]
if {abs($lead) > 10} {
    set side [expr {$lead > 0 ? "tiles" : "strip"}]
    add_trim $side
    set after [time_trunk]
    set stage [expr {abs($lead - $after)}]
    puts [format "cts: one trim stage on the %s side gives %.1f ps" $side $stage]
    set more [expr {int(round(abs($after) / $stage))}]
    if {$more > 12} {
        error [format "cts: the tiles and the top's registers are %.0f ps apart, more than 12 trim stages" $after]
    }
    for {set count 0} {$count < $more} {incr count} {
        add_trim $side
    }
    set lead [time_trunk]
    while {abs($lead) > $stage / 2 && $trims < 12} {
        add_trim [expr {$lead > 0 ? "tiles" : "strip"}]
        set lead [time_trunk]
    }
}

# Balance what is left by the size of the trim stages
# A whole stage moves the tiles by about 36 ps, so the loop above can leave
# up to half of that: make-signoff-5 kept the tiles 11.2 ps ahead of the
# top's registers at SS and 8.1 ps at FF after four stages, and flat timing
# counts the port budgets from the whole block's mean. Each stage in turn
# takes the buffer size that brings the lead nearest to zero.
proc balance_trim_sizes {lead} {
    set masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    for {set n $::trims} {$n >= 1 && abs($lead) > 2} {incr n -1} {
        set stage {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match *_trim_$n [$inst getName]] && ![string match clock_gate_trim_* [$inst getName]]
                && ![string match clock_leaf_trim_* [$inst getName]]} {
                lappend stage $inst
            }
        }
        set best [[[lindex $stage 0] getMaster] getName]
        set best_lead $lead
        foreach master $masters {
            foreach inst $stage {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
            set trial [time_trunk]
            if {abs($trial) < abs($best_lead)} {
                set best $master
                set best_lead $trial
            }
        }
        foreach inst $stage {
            $inst swapMaster [[ord::get_db] findMaster $best]
        }
        set lead [time_trunk]
        puts [format "cts: trim stage %d of %d buffers made %s, tiles lead by %.1f ps" $n [llength $stage] $best $lead]
    }
    connect_supplies
    detailed_placement -max_displacement {100 100}
    return [time_trunk]
}
if {$trims > 0} {
    set lead [balance_trim_sizes $lead]
}

# Balance each tile on its own by the size of its last trim stage
# The tiles' branches differ: in top-eco-3 the tiles' clock pins spread
# 22.5 ps at SS after routing, and flat timing put the tiles' means 701.0
# to 724.1 ps, so the earliest tile's first registers set the low end of
# the skew across the block. Each tile's last trim stage takes the size
# that brings that tile's registers nearest to their aim.
proc tile_leads {corner} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set registers [expr {[dict get $means $corner] * 1e12}]
    set leads {}
    foreach iterm $::tile_pins {
        set inst_name [[$iterm getInst] getName]
        set pin [sta::find_pin "$inst_name/core_clk"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict set leads $inst_name [expr {$registers + $::tile_later - [dict get $arrival core_clk $corner] * 1e12 - $::insertion($corner)}]
    }
    return $leads
}
if {$trims > 0} {
    set masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    time_trunk
    set before [dict values [tile_leads slow]]
    foreach iterm $tile_pins {
        set tile [[$iterm getInst] getName]
        set trim [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match *_trim_* [$trim getName]]} {
            continue
        }
        set best [[$trim getMaster] getName]
        set best_lead [dict get [tile_leads slow] $tile]
        foreach master $masters {
            $trim swapMaster [$db findMaster $master]
            time_trunk
            set trial [dict get [tile_leads slow] $tile]
            if {abs($trial) < abs($best_lead)} {
                set best $master
                set best_lead $trial
            }
        }
        $trim swapMaster [$db findMaster $best]
        puts [format "cts: %s's last trim stage made %s, the tile leads by %.1f ps" $tile $best $best_lead]
    }
    connect_supplies
    detailed_placement -max_displacement {100 100}
    set lead [time_trunk]
    set after [dict values [tile_leads slow]]
    puts [format "cts: tiles' leads %.1f to %.1f ps before and %.1f to %.1f ps after balancing each tile" \
        [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
puts [format "cts: tiles lead their aim by %.1f ps at slow and %.1f ps at fast after %d trim stages" \
    $lead [tile_lead fast] $trims]

# Lock the tree where it was balanced
# Hold repair adds thousands of buffers around the feeder's input registers,
# and each legalisation after it pushed the clock buffers there aside: one
# run's gated feeder branch came out 256 ps late at FF after global routing,
# behind a 42 fF wire between two of its buffers. Every cell that drives a
# clock net, clock gates included, stays where the tree was timed.
proc clock_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
            lappend drivers [$driver getInst]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    return [lsort -unique $drivers]
}
set locked 0
foreach inst [clock_drivers] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "cts: $locked clock drivers locked"

# Route the trunk at double spacing, and keep repair off it
# The width stays the layers' own: the kit's rules forbid a width of an even
# multiple of the minimum on M4 to M7 (M5.W.3 and its kind), and the router
# left "Rect Only" markers at the trunk's bends on M5 with double width.
create_ndr -name clock_trunk -spacing *2 -width *1
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
    [[$net getFirstOutput] getInst] setDoNotTouch 1
}

# Read the SDC again, now with the port budgets against the built tree
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $project_root/constraints/svb.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_stage cts-tree
write_db $build/4_1_tree.odb

# Repair setup, then hold at both corners
# Hold repair stops early on its first call here, so it is called until the
# worst hold slack over both corners no longer improves.
proc worst_hold {} {
    set worst {}
    foreach corner {slow fast} {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    return [tcl::mathfunc::min {*}$worst]
}
repair_timing -setup -setup_margin 15 -skip_last_gasp
set hold [worst_hold]
for {set round 0} {$round < 4 && $hold < 0} {incr round} {
    # The input ports' hold against registers up to 60 ps after the mean
    # takes over 7,000 buffers, more than the default fifth of the cells.
    # A delay cell on a long wire becomes a BUFx2, and the loop goes on.
    # Stop the loop on RSZ-3009, which hold repair can raise on a driver it
    # finds no loads for, and leave what is left to the later stages' repair.
    # An early run on the placed tile's views met it at a tile's scan output.
    if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 40} message]} {
        puts "cts: hold repair stopped: $message"
        break
    }
    set swapped [strengthen_delay_cells 100]
    set previous $hold
    set hold [worst_hold]
    if {$swapped == 0 && $hold <= $previous} {
        break
    }
}
puts "cts: repair done"

# Legalise
connect_supplies
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# Report
report_stage cts
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 > $reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -scenes fast -digits 1
report_design_area

write_db $build/4_cts.odb
