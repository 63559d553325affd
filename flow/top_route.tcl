# Routing of the top

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top_clock.tcl
load_stage cts
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]

# Route globally
global_route -congestion_report_file $build/route.overflow.rpt -verbose
estimate_parasitics -global_routing
constrain_budgets
report_stage route.global

# Buffer each net that breaks a slew or capacitance limit halfway
# A buffer at the midpoint between the driver and the loads' centre halves
# the wire that each side drives. repair_design on the global routes puts
# buffers on thousands of nets that meet their limits (14,000 to 18,000 on
# the tops of runs release_20_fast and release_22, for one to three nets
# over the limit) and global routing then overflowed.
proc buffer_limit_nets {buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 1}
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts "flow: limit violation at port $name left as it is"
            continue
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $driver] != 1 || ![llength $loads]} {
            puts "flow: net $name has no single driver and loads, left as it is"
            continue
        }
        set x 0.0
        set y 0.0
        foreach load $loads {
            lassign [[$block findITerm [get_full_name $load]] getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
        set x [expr {($driver_x + $x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $y / [llength $loads]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $buffer -net $name -load_pins $loads -location [list $x $y] \
            -buffer_name limit_buf -net_name limit_net
        puts [format "flow: buffered %s (%d loads) at %.2f %.2f um" $name [llength $loads] $x $y]
    }
}

# Repair on the global routes if far off
# The lanes meet u_train straight across the channels on one M4 track for
# each pin. Repair cells there broke that, and the incremental route that
# followed left 6,867 gcell edges short of tracks. Setup gains 20 ps or
# more from global routes to extracted wires, so a few ps are left to the
# ECO stage, and after a repair every net is routed afresh.
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_limit [expr {[info exists route_repair_hold] ? $route_repair_hold : 0}]
if {$setup_slack < $route_repair_slack || $hold_slack < $hold_limit || $limits} {
    if {$limits} {
        buffer_limit_nets $limit_buffer
    }
    lock_clock_tree 1
    if {$setup_slack < $route_repair_slack || $hold_slack < $hold_limit} {
        repair_setup_hold $setup_margin $route_hold_margin
    }
    detailed_placement
    lock_clock_tree 0
    global_route -congestion_report_file $build/route.overflow.rpt -verbose
    estimate_parasitics -global_routing
    report_stage route.repaired
} else {
    puts [format "flow: setup %.1f ps and hold %.1f ps left to the ECO stage" $setup_slack $hold_slack]
}

# Find the channels between partitions
# A channel runs between two partitions that face each other across a gap,
# over the stretch that both share. The vertical channels beside u_train
# carry the top's north to south wires, the horizontal ones between the
# lanes of a column its east to west wires.
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
set channels {}
foreach inst $partitions {
    set box [$inst getBBox]
    set east {}
    set north {}
    foreach other $partitions {
        set other_box [$other getBBox]
        set low [expr {max([$box yMin], [$other_box yMin])}]
        set high [expr {min([$box yMax], [$other_box yMax])}]
        set left [expr {max([$box xMin], [$other_box xMin])}]
        set right [expr {min([$box xMax], [$other_box xMax])}]
        if {[$other_box xMin] >= [$box xMax] && $high > $low} {
            lappend east [list [$other_box xMin] $low $high [$other getName]]
        } elseif {[$other_box yMin] >= [$box yMax] && $right > $left} {
            lappend north [list [$other_box yMin] $left $right [$other getName]]
        }
    }
    foreach neighbour [lsort -integer -index 0 $east] {
        lassign $neighbour edge low high name
        if {$edge == [lindex [lsort -integer -index 0 $east] 0 0]} {
            lappend channels [list vertical "[$inst getName] to $name" [$box xMax] $low $edge $high]
        }
    }
    if {[llength $north]} {
        lassign [lindex [lsort -integer -index 0 $north] 0] edge left right name
        lappend channels [list horizontal "[$inst getName] to $name" $left [$box yMax] $right $edge]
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
puts $report [format "%-10s %-20s %-28s %-5s %8s %8s %7s %s" direction partitions channel layer capacity usage \
    share "crowded gcells"]
set worst {}
foreach channel $channels {
    lassign $channel direction names x0 y0 x1 y1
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
        dict set worst $direction [expr {max([expr {[dict exists $worst $direction] ? [dict get $worst $direction] : 0}], $share)}]
        puts $report [format "%-10s %-20s %-28s %-5s %8.0f %8.0f %6.1f%% %d" $direction $names $label \
            [$layer getName] $capacity $usage $share $crowded]
    }
}
close $report
dict for {direction share} $worst {
    puts [format "flow: %s channels, global-route usage up to %.1f%% on a layer" $direction $share]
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
report_partition_clocks route
report_stage route
