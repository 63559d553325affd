# Spare cells

# Each grid point of the core gets one cluster of the settings' recipe,
# packed into a few rows at the nearest free place, fixed there and tied to
# the cluster's own tie cell. Spare flops hang on the clock port's net and
# the scan enable here, so that the clock tree and the chains take them in.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $spare_grid spare_columns spare_rows
set spare_stack 4

# Masters of one cluster, tie cell first
set recipe {}
foreach {name count} $spare_cluster {
    set master [$db findMaster ${name}_$spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no cell ${name}_$spare_flavour"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend recipe $master
    }
}
set tie_master [$db findMaster ${spare_tie}_$spare_flavour]
if {$tie_master eq "NULL"} {
    error "spares: no cell ${spare_tie}_$spare_flavour"
}
set widths [lmap master [concat [list $tie_master] $recipe] {$master getWidth}]

# Split the cluster over a stack of rows
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spare_length [expr {([tcl::mathop::+ {*}$widths] / $spare_stack + [tcl::mathfunc::max {*}$widths])}]
set spare_length [expr {int(ceil(double($spare_length) / $site_width)) * $site_width}]

# Note the rows and what stands in them
# Rows cut by macros come as several rows at one height.
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lmap y [lsort -integer [dict keys $levels]] {list $y [dict get $levels $y]}]
set row_bottom [lindex $rows 0 0]

proc row_index {y} {
    return [expr {($y - $::row_bottom) / $::row_height}]
}

set taken [dict create]
proc block_box {x0 y0 x1 y1} {
    for {set index [row_index $y0]} {$index * $::row_height + $::row_bottom < $y1} {incr index} {
        dict lappend ::taken $index [list $x0 $x1]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set halo 0
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round(2.0 * $dbu)}]
    }
    block_box [expr {[$box xMin] - $halo}] [expr {max([$box yMin] - $halo, $row_bottom)}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [$box xMin] [expr {max([$box yMin], $row_bottom)}] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        block_box [$box xMin] [expr {max([$box yMin], $row_bottom)}] [$box xMax] [$box yMax]
    }
}

# Find the free start nearest x in a stack of rows, or -1
# Everything outside a row's segments counts as taken.
proc free_start {first x} {
    set blocked {}
    set low ""
    set high ""
    for {set index $first} {$index < $first + $::spare_stack} {incr index} {
        if {$index >= [llength $::rows]} {
            return -1
        }
        set segments [lsort -integer -index 0 [lindex $::rows $index 1]]
        set edge [lindex $segments 0 0]
        foreach segment $segments {
            lassign $segment x0 x1
            if {$x0 > $edge} {
                lappend blocked [list $edge $x0]
            }
            set edge [expr {max($edge, $x1)}]
        }
        set low [expr {$low eq "" ? [lindex $segments 0 0] : max($low, [lindex $segments 0 0])}]
        set high [expr {$high eq "" ? $edge : min($high, $edge)}]
        if {[dict exists $::taken $index]} {
            lappend blocked {*}[dict get $::taken $index]
        }
    }
    set origin [lindex $::rows 0 1 0 0]
    set blocked [lsort -integer -index 0 $blocked]
    set best -1
    set start $low
    foreach span [concat $blocked [list [list $high $high]]] {
        lassign $span b0 b1
        set end [expr {min($b0, $high)}]
        set from [expr {$origin + int(ceil(double($start - $origin) / $::site_width)) * $::site_width}]
        if {$end - $from >= $::spare_length} {
            set want [expr {min(max($x - $::spare_length / 2, $from), $end - $::spare_length)}]
            set want [expr {$origin + (($want - $origin) / $::site_width) * $::site_width}]
            if {$want < $from} {
                set want $from
            }
            if {$best < 0 || abs($want + $::spare_length / 2 - $x) < abs($best + $::spare_length / 2 - $x)} {
                set best $want
            }
        }
        set start [expr {max($start, $b1)}]
    }
    return $best
}

# Place and wire the clusters
# The grid spans the core, or the part of it that the settings give.
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] area_x0 area_y0 area_x1 area_y1
if {[info exists spare_area]} {
    lassign [lmap value $spare_area {expr {round($value * $dbu)}}] area_x0 area_y0 area_x1 area_y1
}
set clock_nets [lmap name $spare_clocks {[$block findBTerm $name] getNet}]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {$area_x0 + round(($column + 0.5) * ($area_x1 - $area_x0) / $spare_columns)}]
        set y [expr {$area_y0 + round(($row + 0.5) * ($area_y1 - $area_y0) / $spare_rows)}]

        # Take the nearest stack of rows with room
        set best ""
        for {set first 0} {$first + $spare_stack <= [llength $rows]} {incr first} {
            set middle [expr {[lindex $rows $first 0] + $spare_stack * $row_height / 2}]
            set start [free_start $first $x]
            if {$start < 0} {
                continue
            }
            set cost [expr {abs($start + $spare_length / 2 - $x) + abs($middle - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $first $start]
            }
        }
        if {$best eq ""} {
            error "spares: no room for cluster ${row}_$column"
        }
        lassign $best cost first start
        block_box $start [lindex $rows $first 0] [expr {$start + $spare_length}] \
            [expr {[lindex $rows $first 0] + $spare_stack * $row_height}]

        # Fill the stack row by row
        set prefix spare_${row}_$column
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie getFirstOutput] connect $tie_net
        set cells [list $tie]
        foreach master $recipe index [lsearch -all $recipe *] {
            lappend cells [odb::dbInst_create $block $master ${prefix}_$index]
        }
        set stack $first
        set at $start
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            if {$at + $width > $start + $spare_length} {
                incr stack
                set at $start
            }
            lassign [lindex $rows $stack] row_y segments
            set orient [lindex $segments 0 2]
            $inst setOrient $orient
            $inst setLocation $at $row_y
            $inst setPlacementStatus FIRM
            set at [expr {$at + $width}]
        }
        if {$stack >= $first + $spare_stack} {
            error "spares: cluster $prefix overflows its rows"
        }

        # Tie the inputs
        # Flops take the clocks in turn and the scan enable, and join a
        # chain of their clock below.
        set clock_index 0
        foreach inst [lrange $cells 1 end] {
            set master [$inst getMaster]
            if {[$master isSequential]} {
                [$inst findITerm CLK] connect [lindex $clock_nets [expr {$clock_index % [llength $clock_nets]}]]
                incr clock_index
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect $tie_net
                [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
                lappend flops $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
        }
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
        incr spare_count [llength $recipe]
        puts [format "flow: spare cluster %s at %.2f %.2f um, %.2f um from its grid point" $prefix \
            [expr {double($start) / $dbu}] [expr {double([lindex $rows $first 0]) / $dbu}] \
            [expr {double($cost) / $dbu}]]
    }
}
global_connect
puts "flow: $spare_count spare cells in [expr {$spare_rows * $spare_columns}] clusters"
