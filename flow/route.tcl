# Routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage cts
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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

# Relieve M2 edges that cell shapes fill
# A level that sets m2_relief moves cells off the M2 gcell edges that their
# own bars and the global routes fill, in up to three passes, each
# legalized and routed again.
if {[info exists m2_relief] && $m2_relief} {
    source flow/m2_relief.tcl
    for {set pass 1} {$pass <= 3} {incr pass} {
        global_route -start_incremental
        set moved [relieve_m2_edges $block]
        puts "flow: M2 relief pass $pass moved $moved cells"
        detailed_placement
        global_route -end_incremental -congestion_report_file $build/route.overflow.rpt
        if {!$moved} {
            break
        }
    }
    estimate_parasitics -global_routing
    report_stage route.relieved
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

# Write the gcell grid and the global routes
# The usage of a gcell counts the tracks that power straps and SRAM
# obstructions take as used, so the channel check sets it against the
# global routes themselves.
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set overflow 0
set report [open $build/route.gcells.rpt w]
puts $report "layer column row capacity usage"
foreach layer $layers {
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            set overflow [expr {$overflow + max(0, $usage - $capacity)}]
            puts $report [format "%s %d %d %.0f %.0f" [$layer getName] $i $j $capacity $usage]
        }
    }
}
close $report
write_global_route_segments $build/route.segments
puts [format "flow: global route overflow %.0f tracks" $overflow]
puts "flow: gcells of [llength $layers] layers in route.gcells.rpt, global routes in route.segments"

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
