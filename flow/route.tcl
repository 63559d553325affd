# Routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage cts
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]

# Route globally
global_route -congestion_report_file $build/route.overflow.rpt -verbose
estimate_parasitics -global_routing
report_stage route.global

# Repair on the global routes
# Wires that detour around the strips and SRAMs can leave a small driver
# over its slew limit, and hold cells make the worst of them.
global_route -start_incremental
repair_design
repair_setup_hold $setup_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.overflow.rpt
estimate_parasitics -global_routing
report_stage route.repaired

# Find the macro channels
# Each stack of SRAMs faces a channel with its pin edge, which reaches to
# the next stack beside it or to the core edge and spans the stack's
# height.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set stacks [macro_stacks $macros]
set channels {}
foreach members $stacks {
    set box [[lindex $members 0] getBBox]
    set pin [[[lindex $members 0] findITerm rclk] getBBox]
    set low [[[lindex $members 0] getBBox] yMin]
    set high [[[lindex $members end] getBBox] yMax]
    set west [$core xMin]
    set east [$core xMax]
    foreach others $stacks {
        set other_box [[lindex $others 0] getBBox]
        set other_low [[[lindex $others 0] getBBox] yMin]
        set other_high [[[lindex $others end] getBBox] yMax]
        if {$other_high <= $low || $other_low >= $high} {
            continue
        }
        if {[$other_box xMax] <= [$box xMin]} {
            set west [expr {max($west, [$other_box xMax])}]
        }
        if {[$other_box xMin] >= [$box xMax]} {
            set east [expr {min($east, [$other_box xMin])}]
        }
    }
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set channel [list $west $low [$box xMin] $high]
    } else {
        set channel [list [$box xMax] $low $east $high]
    }
    if {$channel ni $channels} {
        lappend channels $channel
    }
}

# Collect the routing layers
set lowest [[$tech findLayer [lindex $routing_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend layers $layer
    }
}

# Count overflow over the whole die
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set overflow 0
foreach layer $layers {
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set overflow [expr {$overflow + max(0, [$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
        }
    }
}
puts [format "flow: global route overflow %.0f tracks" $overflow]

# Report global-route usage in the channels
# Usage is the routed share of each layer's capacity over the gcells that
# lie wholly inside a channel. A gcell counts as crowded above the limit.
set report [open $build/route.congestion.rpt w]
puts $report [format "%-28s %-5s %8s %8s %7s %s" channel layer capacity usage share "crowded gcells"]
set worst 0.0
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set label [format "%.1f-%.1f x %.1f-%.1f um" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    foreach layer $layers {
        set capacity 0
        set usage 0
        set crowded 0
        for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
            if {[lindex $grid_x $i] < $x0 || [lindex $grid_x $i+1] > $x1} {
                continue
            }
            for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
                if {[lindex $grid_y $j] < $y0 || [lindex $grid_y $j+1] > $y1} {
                    continue
                }
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                if {$cell_capacity > 0 && $cell_usage > $channel_usage_limit / 100.0 * $cell_capacity} {
                    incr crowded
                }
            }
        }
        set share [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}]
        set worst [expr {max($worst, $share)}]
        puts $report [format "%-28s %-5s %8.0f %8.0f %6.1f%% %d" $label [$layer getName] $capacity $usage $share $crowded]
    }
}
close $report
puts [format "flow: %d macro channels, global-route usage up to %.1f%% on a layer" [llength $channels] $worst]
if {$worst >= $channel_usage_limit} {
    error "route: usage in a macro channel reaches [format %.1f $worst]%, the limit is $channel_usage_limit%"
}

# Route in detail
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1] \
    -output_drc $build/route.drc.rpt -verbose 1

puts "flow: [router_violations $build/route.drc.rpt] router violations"

# Check antennas
# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing. Any violation is repaired with metal bridges alone,
# since the kit has no diode cell.
set antennas [check_antennas -report_file $build/route.antenna.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] -output_drc $build/route.drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/route.antenna.rpt]
    puts "flow: [router_violations $build/route.drc.rpt] router violations after antenna repair"
}
puts "flow: $antennas antenna violations"

# Save before extraction
# Extraction drops the router's patches from the database, so the stage is
# saved first and timed after.
save_stage route

# Extract and report
extract_stage route
report_clock_tree route
report_stage route
