# Timing ECO on the routed layout

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]

# Time the routed layout
# The parasitics come from the routing stage's extraction, so that this
# session never extracts a database that it saves.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build/route.spef
}
report_stage eco.before
set hold_slack [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]

# Note each net's pins and where their cells stand
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Give setup back from delay cells that hold no longer needs
# Hold repair after the tree times clocks that the later stages still move,
# so a delay cell can end up holding more than its path needs, while setup
# through it misses: at the nominal top, an overlap input with three HB2
# cells missed setup by 1.8 ps at SS and met hold by 33.9 ps at FF, and
# setup repair does not take delay cells back. On each path that still
# misses the setup margin, each HB2 cell is swapped for the HB1 cell of its
# flavour and kept so while setup through that end gains and hold
# everywhere stays at the margin, or at the worst slack from before if that
# was lower, until the end meets the setup margin.
proc trade_delay_cells {setup_margin hold_margin} {
    set_case_analysis 0 [get_ports scan_en]
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack]
    set targets {}
    foreach end $ends {
        set cells {}
        foreach point [get_property $end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [string match HB2xp67* [get_property $cell ref_name]]} {
                lappend cells [get_full_name $cell]
            }
        }
        lappend targets [get_full_name [get_property $end endpoint]] [lsort -unique $cells]
    }
    unset_case_analysis [get_ports scan_en]
    set hold_floor [expr {min($hold_margin, [sta::worst_slack -min])}]
    set swapped 0
    foreach {endpoint cells} $targets {
        foreach name $cells {
            set_case_analysis 0 [get_ports scan_en]
            set before [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            replace_cell $cell [regsub {^HB2} $master HB1]
            set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
            unset_case_analysis [get_ports scan_en]
            if {$after > $before && [sta::worst_slack -min] >= $hold_floor} {
                incr swapped
                if {$after >= $setup_margin} {
                    break
                }
            } else {
                replace_cell $cell $master
            }
        }
    }
    puts "flow: eco swapped $swapped HB2 delay cells for HB1 on paths under the setup margin"
}

# Take delay cells off paths that setup misses where hold has room
# A register whose clock comes much earlier on the routed layout than the
# tree stage estimated keeps the delay cells that hold needed there. With
# eco_drop_delay_cells set, each delay cell on a path under the setup
# margin is removed where the hold slack through it exceeds the margin by
# half as much again as the cell's delay on that hold path.
proc drop_delay_cells {setup_margin hold_margin} {
    set_case_analysis 0 [get_ports scan_en]
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack]
    set targets {}
    foreach end $ends {
        set cells {}
        foreach point [get_property $end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [string match HB*xp67* [get_property $cell ref_name]]} {
                lappend cells [get_full_name $cell]
            }
        }
        lappend targets [get_full_name [get_property $end endpoint]] [lsort -unique $cells]
    }
    unset_case_analysis [get_ports scan_en]
    set dropped 0
    foreach {endpoint cells} $targets {
        foreach name $cells {
            if {[get_cells -quiet $name] eq ""} {
                continue
            }
            set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
            set delay 0.0
            set previous {}
            foreach point [get_property $path points] {
                if {[get_full_name [get_property $point pin]] eq "$name/Y" && $previous ne ""} {
                    set delay [expr {[get_property $point arrival] - $previous}]
                }
                set previous [get_property $point arrival]
            }
            if {$delay <= 0 || [get_property $path slack] - 1.5 * $delay < $hold_margin} {
                continue
            }
            remove_buffers $name
            if {[get_cells -quiet $name] ne ""} {
                error "eco: delay cell $name was not removed"
            }
            incr dropped
            set_case_analysis 0 [get_ports scan_en]
            set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
            unset_case_analysis [get_ports scan_en]
            if {$slack >= $setup_margin} {
                break
            }
        }
    }
    puts "flow: eco removed $dropped delay cells from paths under the setup margin"
}

# Repair what is left, if anything
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} {
    puts "flow: eco has nothing to repair"
} else {
    set before [net_pins]

    # Repair on the extracted layout
    # Unchanged cells are locked, so that legalizing moves only new and
    # resized cells.
    global_route -start_incremental
    set unchanged {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged [$inst getName]
        }
    }
    repair_setup_hold $eco_setup_margin $eco_hold_margin
    trade_delay_cells $eco_setup_margin $eco_hold_margin
    if {[info exists eco_drop_delay_cells] && $eco_drop_delay_cells} {
        drop_delay_cells $eco_setup_margin $eco_hold_margin
    }
    detailed_placement
    foreach name $unchanged {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Reroute the nets whose pins changed or moved
    set after [net_pins]
    set changed 0
    dict for {name terms} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "flow: eco reroutes $changed nets"
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] -output_drc $build/eco.drc.rpt -verbose 1
    puts "flow: [router_violations $build/eco.drc.rpt] router violations"
    set drc_report $build/eco.drc.rpt
}

# Stop on a layout that the router left open
if {![info exists drc_report]} {
    set drc_report $build/route.drc.rpt
}
if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
}
set violations [router_violations $drc_report]
if {$violations > 0} {
    error "eco: $violations router violations are left in $drc_report"
}

# Save before extraction
save_stage eco
write_verilog $build/eco.v

# Extract and report
extract_stage eco
report_clock_tree eco
report_stage eco
