# Clock tree of the top

set timing_corners {slow fast}
source flow/setup.tcl
source flow/top_clock.tcl
load_stage place
set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Move each clock gate to its registers
set moved 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set sinks [lmap iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    if {![llength $sinks]} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    $inst setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    incr moved
}
detailed_placement
puts "flow: $moved clock gates moved to the centre of their registers"

# Build the trees of clk and aclk
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/cts_tree.tcl]} {
    source $::env(PNR_HOOKS)/cts_tree.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -distance_between_buffers $clock_buffer_distance
}

# Time with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the top's registers to the partitions'
# The tree builder sets the partitions' clock pins ahead by their inner
# latency, but their registers still end about 20 ps after the top's own,
# which takes that time from every port of the top in flat timing. A
# buffer is put on each branch that leaves the way from the root to a
# partition, one stage at a time, until the two meet.
proc partition_offset {corner} {
    set block [ord::get_db_block]
    set mean [::clock_arrival::mean [register_arrivals $corner]]
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
            set pin [get_pins [$inst getName]/clk]
            set slew [expr {[get_property $pin slew_max] * 1.0}]
            set total [expr {$total + [clock_arrival $pin $corner]
                + [inner_latency [[$inst getMaster] getName] $corner $slew]}]
            incr count
        }
    }
    expr {$total / $count - $mean}
}
set db [ord::get_db]
set ways {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [lsearch -exact $ways $net] < 0} {
        lappend ways $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
set offset [partition_offset slow]
set step 0.0
set stage 0
while {$offset > $step / 2 && $stage < 4} {
    set branches {}
    foreach net $ways {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [lsearch -exact $ways [$output getNet]] >= 0} {
                continue
            }
            lappend branches $iterm
        }
    }
    set index 0
    foreach iterm $branches {
        set net [$iterm getNet]
        set inst [$iterm getInst]
        set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_cell] clock_delay_${stage}_$index]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block clock_delay_net_${stage}_$index]
        $branch setSigType CLOCK
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        incr index
    }
    incr stage
    estimate_parasitics -placement
    set new_offset [partition_offset slow]
    set step [expr {$offset - $new_offset}]
    puts [format "flow: stage %d of %d branch buffers, partitions %+.1f ps of the top's registers" $stage $index $new_offset]
    set offset $new_offset
}
detailed_placement

# Delay aclk to the end of clk
# clk waits for the inner latency of u_train and ends about 300 ps later
# than aclk's own short tree, and every path between the two clocks is
# timed as synchronous. Buffers at the root of aclk make up the difference,
# one at a time, so that those paths need no hold cells.
proc register_mean {clock corner} {
    set pins {}
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
        if {![get_property [$pin instance] is_macro]} {
            dict set pins $pin $time
        }
    }
    ::clock_arrival::mean $pins
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm aclk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm aclk] getBPins] 0] getBoxes] 0]
set x [expr {[$pin_box xMin]}]
set y [expr {[[$block getCoreArea] yMin] + 10 * $dbu}]
set gap [expr {[register_mean clk slow] - [register_mean aclk slow]}]
set step 0.0
set count 0
while {$gap > $step / 2 && $count < $aclk_delay_limit} {
    set buffer [odb::dbInst_create $block [$db findMaster $aclk_delay_cell] aclk_delay$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block aclk_delay_net$count]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    incr count
    estimate_parasitics -placement
    set new_gap [expr {[register_mean clk slow] - [register_mean aclk slow]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
}
detailed_placement
puts [format "flow: %d buffers at the root of aclk, its registers %.1f ps before those of clk" $count $gap]
report_cts -out_file $build/cts.tree.rpt
report_clock_tree cts.built
report_partition_clocks cts.built
report_stage cts.built

# Repair at both corners
repair_design
repair_setup_hold $setup_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
report_clock_tree cts
report_partition_clocks cts
report_design_area
save_stage cts
