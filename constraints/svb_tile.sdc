# Tile constraints

source /opt/signoff/sdc.tcl

# Mode
# SVB_MODE is func or shift for sign-off. The flow uses flow, which is func
# with scan_en left free, so that placement and repair also see the shift
# paths through the scan multiplexers.
set mode func
if {[info exists ::env(SVB_MODE)]} {
    set mode $::env(SVB_MODE)
}
if {$mode ni {func shift flow}} {
    error "svb_tile.sdc: SVB_MODE must be func, shift or flow, not '$mode'"
}

# core_clk
if {$mode eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 943 [get_ports core_clk]
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
if {$mode eq "func"} {
    # Hold the scan multiplexers on their functional input in functional mode.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold the scan multiplexers on the chain in shift mode.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Slot widths
set lane_width [expr {[llength [get_ports act_west*]] / 5}]
set own_act {}
set through_act {}
foreach port [get_ports act_west*] {
    regexp {\[(\d+)\]} [get_name $port] -> bit
    if {$bit < $lane_width} {
        lappend own_act $port
    } else {
        lappend through_act $port
    }
}
set own_res {}
set through_res {}
foreach port [get_ports res_west*] {
    regexp {\[(\d+)\]} [get_name $port] -> bit
    if {$bit < 17} {
        lappend own_res $port
    } else {
        lappend through_res $port
    }
}

set outside [at_mean_arrival core_clk]

# Chain and tile index
# The chain word leaves the west neighbour's chain register, or the feeder's
# output register, and crosses one channel. Outputs keep 700 ps outside, so
# the sender has 215 ps from its clock to its east edge, and inputs arrive
# 250 ps into the cycle (215 ps, 10 ps of channel and 25 ps for the clock
# spread between neighbours), leaving 665 ps inside the receiver.
set_input_delay {*}$outside -max 250 [get_ports {chain_in_* tile_id*}]
set_input_delay {*}$outside -min 0 [get_ports {chain_in_* tile_id*}]
set_output_delay {*}$outside -max 700 [get_ports chain_out_*]
set_output_delay {*}$outside -min 0 [get_ports chain_out_*]

# Own activation and credit slots
# The sequencer's register (90 ps) and the strip (40 ps) reach the first
# tile, and four feedthroughs (4 x 90 ps) and their channels (20 ps) reach
# the fifth, 510 ps in all. With 5% derate and a 20 ps clock window that is
# 556 ps, so the tile keeps 355 ps to its slice and credit registers.
set_input_delay {*}$outside -max 560 [concat $own_act [get_ports credit_west[0]]]
set_input_delay {*}$outside -min 0 [concat $own_act [get_ports credit_west[0]]]

# Own result slot
# A result word crosses up to four tiles west (4 x 90 ps), their channels
# (20 ps) and the strip (40 ps), then reaches the collector's register in
# 70 ps including setup, 490 ps in all, or 535 ps with derate and the clock
# window. The tile keeps 375 ps from its clock to its west edge.
# For hold, the word of u_tile_s0 or u_tile_n0 reaches the collector with no
# feedthrough between. The collector's registers may be clocked up to 20 ps
# after the tile's (the clock window of the plan), their hold time at FF is
# up to about 10 ps, and flat timing lost 4 to 6 ps inside a tile against the
# tile alone, so the tile keeps at least 30 ps from its clock to its west
# edge: flat timing of the routed top of run top-route-3, with no hold budget
# here, gave -13.0 ps on these links at FF.
set_output_delay {*}$outside -max 540 $own_res
set_output_delay {*}$outside -min -30 $own_res

# Scan ports
# Scan ports run to the top's scan pins and take 40% of the period each way.
set scan_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Feedthroughs
# Give the feedthrough ports unclocked zero delays, so that every port has
# a delay and the bound below applies from pin to pin without clock
# uncertainty.
set through_in [concat $through_act [get_ports res_east*] [get_ports {credit_west[1] credit_west[2] credit_west[3] credit_west[4]}]]
set through_out [concat [get_ports act_east*] $through_res [get_ports credit_east*]]
set_input_delay 0 $through_in
set_output_delay 0 $through_out

# Bound each unregistered slot to 90 ps from pin to pin. These links cross
# up to four tiles in one cycle and the top closes them from this figure,
# so no clocked budget would describe them.
set_max_delay 90 -from $through_act -to [get_ports act_east*]
set_max_delay 90 -from [get_ports res_east*] -to $through_res
set_max_delay 90 -from [get_ports {credit_west[1] credit_west[2] credit_west[3] credit_west[4]}] -to [get_ports credit_east*]
