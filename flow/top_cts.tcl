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

# Align the partitions with each other
# The tree builder ends the partitions' registers apart by the coarse steps
# of its branches. With partition_align_corner set, a delay cell goes in
# front of the clock pin of each partition whose registers end more than
# partition_align_gap ps, or half the last cell's delay, before the latest
# partition's registers as the tree left them, one stage at a time.
if {[info exists partition_align_corner]} {
    set db [ord::get_db]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
            lappend partitions $inst
        }
    }
    set steps {}
    set target [tcl::mathfunc::max {*}[lmap inst $partitions {partition_registers $inst $partition_align_corner}]]
    for {set stage 0} {$stage < 4} {incr stage} {
        set arrivals [lmap inst $partitions {partition_registers $inst $partition_align_corner}]
        set delayed {}
        foreach inst $partitions arrival $arrivals {
            set name [$inst getName]
            set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0.0}]
            if {$target - $arrival <= max($partition_align_gap, $step / 2)} {
                continue
            }
            set iterm [$inst findITerm clk]
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_cell] partition_delay_${stage}_$name]
            set box [$iterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block partition_delay_net_${stage}_$name]
            $branch setSigType CLOCK
            $iterm disconnect
            $iterm connect $branch
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            lappend delayed $inst $arrival
        }
        if {![llength $delayed]} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
        foreach {inst arrival} $delayed {
            set now [partition_registers $inst $partition_align_corner]
            dict set steps [$inst getName] [expr {$now - $arrival}]
            puts [format "flow: stage %d delays %s's registers from %.1f to %.1f ps at %s, towards %.1f" \
                [expr {$stage + 1}] [$inst getName] $arrival $now $partition_align_corner $target]
        }
    }
}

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

# Clock the overlap input registers early
# Their data arrives from outside with a minimum delay of 0, so every ps by
# which their clock trails the reference register asks for hold delay at
# FF, and that delay costs about 2.5 times as much at SS. A buffer of their
# own, fed from the earlier net of the tree that comes nearest, clocks them
# about early_lead ps ahead of the mean at SS.
if {[info exists early_registers]} {
    set sinks {}
    foreach inst [$block getInsts] {
        if {[string match $early_registers [$inst getName]]} {
            lappend sinks [$inst findITerm CLK]
        }
    }
    if {![llength $sinks]} {
        error "cts: no register matches $early_registers"
    }
    proc sink_mean {sinks} {
        set total 0.0
        foreach iterm $sinks {
            set name "[[$iterm getInst] getName]/CLK"
            set total [expr {$total + [clock_arrival [get_pins $name] slow]}]
        }
        expr {$total / [llength $sinks]}
    }
    set mean [::clock_arrival::mean [register_arrivals slow]]
    set target [expr {$mean - $early_lead}]
    set before [sink_mean $sinks]

    # List the nets from the first register's leaf to the root
    set leaves [lsort -unique [lmap iterm $sinks {$iterm getNet}]]
    set net [[lindex $sinks 0] getNet]
    set ancestors {}
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend ancestors $net
    }

    # Hang the registers on a buffer of their own
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set buffer [odb::dbInst_create $block [$db findMaster $early_buffer] early_clock_buffer]
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set early_net [odb::dbNet_create $block early_clock_net]
    $early_net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $early_net
    }
    [$buffer findITerm Y] connect $early_net

    # Feed it from each earlier net in turn and keep the nearest to the target
    set best ""
    foreach net $ancestors {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set arrival [sink_mean $sinks]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $arrival]
        }
        if {$arrival <= $target} {
            break
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 0]

    # Remove leaf buffers left without loads
    foreach leaf $leaves {
        set loads [llength [lsearch -all -inline -not [lmap iterm [$leaf getITerms] {$iterm isOutputSignal}] 1]]
        if {$loads == 0} {
            foreach iterm [$leaf getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $leaf
        }
    }
    estimate_parasitics -placement
    puts [format "flow: %d early registers from %.1f to %.1f ps at SS, %.1f ps ahead of the mean %.1f, from net %s" \
        [llength $sinks] $before [sink_mean $sinks] [expr {$mean - [sink_mean $sinks]}] $mean [[lindex $best 0] getName]]
    detailed_placement
}
report_cts -out_file $build/cts.tree.rpt
report_clock_tree cts.built
report_partition_clocks cts.built

# Stitch the chains along the tree where the settings ask for it
if {[info exists scan_order] && $scan_order eq "tree"} {
    source flow/scan_order.tcl
    estimate_parasitics -placement
}

report_stage cts.built

# Repair at both corners
constrain_budgets
lock_clock_tree 1
repair_design
repair_setup_hold $setup_margin $hold_margin
detailed_placement
lock_clock_tree 0
check_placement -verbose
estimate_parasitics -placement

report_stage cts
report_clock_tree cts
report_partition_clocks cts
report_design_area
save_stage cts
