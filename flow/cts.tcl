# Clock tree

set timing_corners {slow fast}
source flow/setup.tcl
load_stage place
set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is close to M2 and would make
# the tree builder space its buffers for a trunk that is not routed there.
set_wire_rc -clock -layer M5

# Set the SRAM clocks aside
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers. The SRAM read clocks and their write gates are
# left out of the tree and get a branch of their own below.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate NULL
    foreach iterm [[[$inst findITerm wclk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] has no write gate on wclk"
    }
    lappend srams [list $inst $gate]
    [$inst findITerm rclk] disconnect
    [$gate findITerm CLK] disconnect
}
puts "flow: [llength $srams] SRAMs and their write gates set aside"

# Move each clock gate to its registers
# Placement gives the gated clock net, with hundreds of registers, no pull,
# so a gate stays where its enable and clock draw it, which in eq_train
# was up to 150 um from its registers. The tree below a gate starts at the
# gate, so the gate goes to the centre of its registers first.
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

# Build the register tree
# The layout tool may bring a hook that builds it with bounds of its own on
# skew and slew.
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/cts_tree.tcl]} {
    source $::env(PNR_HOOKS)/cts_tree.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -distance_between_buffers $clock_buffer_distance
}

# Time the register tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [::clock_arrival::mean [register_arrivals slow]]

# Collect the tree's buffered nets with their arrival at the slow corner
set taps {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lassign [$inst getLocation] x y
        lappend taps [list $net [clock_arrival [get_pins [$inst getName]/Y] slow] $x $y]
    }
}

# Build the SRAM clock branch
# The branch has two levels: a buffer for each SRAM column, which also
# clocks the column's write gates, and a buffer beside each SRAM's read
# clock pin. Each column buffer is fed from the tree net nearest to it that
# arrives early enough for the SRAMs to be clocked sram_clock_lead ahead of
# the registers. That meets the SRAMs' 50 ps hold on their inputs without
# padding and gives the read data more of the cycle, which is the tightest
# stage of the lane. A larger lead would take that time from the paths into
# the SRAMs.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
set gates [dict create]
foreach sram $srams {
    dict set gates {*}$sram
}
set stacks [macro_stacks [dict keys $gates]]
set index 0
foreach stack $stacks {
    set members [lmap inst $stack {list $inst [dict get $gates $inst]}]
    # Place the column's buffer halfway up the pin side of the column
    set pin [[[lindex $members 0 0] findITerm rclk] getBBox]
    set box [[lindex $members 0 0] getBBox]
    set pin_side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    set x [expr {$pin_side eq "west" ? [$box xMin] - $halo - 2 * $dbu : [$box xMax] + $halo + $dbu}]
    set low [tcl::mathfunc::min {*}[lmap member $members {[[lindex $member 0] getBBox] yMin}]]
    set high [tcl::mathfunc::max {*}[lmap member $members {[[lindex $member 0] getBBox] yMax}]]
    set column_y [expr {($low + $high) / 2}]
    set column_buffer [odb::dbInst_create $block [$db findMaster $sram_column_buffer] sram_clkbuf_column$index]
    $column_buffer setLocation $x $column_y
    $column_buffer setPlacementStatus PLACED
    set column_net [odb::dbNet_create $block sram_clknet_column$index]
    $column_net setSigType CLOCK

    # Feed it from the tree net that is nearest in time and place
    set target [expr {$register_mean - $sram_clock_lead - $sram_branch_delay}]
    set best {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set cost [expr {abs($arrival - $target) / $sram_tap_window + hypot($tap_x - $x, $tap_y - $column_y) / $dbu / 100.0}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival]
        }
    }
    lassign $best cost source arrival
    puts [format "flow: SRAM column %d fed from %s, %.1f ps after the clock edge" $index [$source getName] $arrival]
    [$column_buffer findITerm A] connect $source
    [$column_buffer findITerm Y] connect $column_net

    # Hang the column's write gates and read clocks
    # Each write gate drives the SRAM's write clock pin (25 fF), so it is
    # sized for that and moved beside the pin.
    foreach member $members {
        lassign $member inst gate
        $gate swapMaster [$db findMaster $sram_gate_cell]
        [$gate findITerm CLK] connect $column_net
        $gate setLocation $x [[[$inst findITerm wclk] getBBox] yMin]
        set pin [[$inst findITerm rclk] getBBox]
        set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
        set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clkbuf_$name]
        $buffer setLocation $x [$pin yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block sram_clknet_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $column_net
        [$buffer findITerm Y] connect $net
        [$inst findITerm rclk] connect $net
    }
    incr index
}
global_connect
detailed_placement
puts "flow: SRAM clock branch with [llength $stacks] column buffers"

# Time with the tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists.
read_sdc $::env(SDC_FILE)
keep_reserve
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock some registers late
# A register whose input paths a later revision lengthens, and whose own
# paths have slack to give, gets buffers between its leaf and its clock pin
# until it is clocked late_delay ps after its leaf at SS.
if {[info exists late_registers]} {
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        if {![string match $late_registers [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set pin [get_pins "[$inst getName]/CLK"]
        set before [clock_arrival $pin slow]
        set count 0
        while {[clock_arrival $pin slow] - $before < $late_delay - 10 && $count < 4} {
            set buffer [odb::dbInst_create $block [$db findMaster $late_buffer] late_clock_[incr count]_[$inst getId]]
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block late_clock_net_${count}_[$inst getId]]
            $net setSigType CLOCK
            set leaf [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $net
            [$buffer findITerm A] connect $leaf
            [$buffer findITerm Y] connect $net
            estimate_parasitics -placement
        }
        puts [format "flow: %s clocked %.1f ps late at SS with %d buffers" [$inst getName] \
            [expr {[clock_arrival $pin slow] - $before}] $count]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Stitch the chains along the tree
# Chains stitched by location at placement join flops of different clock
# gates and leaves. A hold check between them gets no common path credit
# for the part of the tree they do not share, and repair pads those hops
# with delay cells, so a level that sets scan_order to tree has its chains
# stitched again now that the leaves are known.
if {[info exists scan_order] && $scan_order eq "tree"} {
    source flow/scan_order.tcl
    estimate_parasitics -placement
}

report_cts -out_file $build/cts.tree.rpt
report_clock_tree cts
report_stage cts.built

# Repair at both corners
repair_design
repair_setup_hold $setup_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
report_design_area
save_stage cts
