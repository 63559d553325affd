# M2 relief on the global routes
#
# Scan flops, full adders and clock gates carry pins and obstructions on
# M2, in long horizontal bars. Where two of them stand in neighbouring rows
# of one gcell row, their bars take 9 to 11 of the 15 M2 tracks of the
# gcell edges beside them, and the global routes fill the few that are
# left. relieve_m2_edges finds every such edge that the global routes have
# filled to within one track and moves one of the movable cells that block
# it sideways, off both gcells of the edge. The caller legalizes and routes
# the moved cells' nets again.

# M2 shapes of a master: {x0 x1 y0 y1} in the master's own frame
proc m2_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M2"} {
                    lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return $shapes
}

# Tracks that cell shapes take at each M2 gcell edge
# The global router takes a bar's track away from every edge of each gcell
# that the bar touches, the edge on the west of its first gcell too (a full
# adder's bars, all east of a boundary, took 10 tracks of the edge west of
# them). Returns a dict from {column row} of the gcell west of the edge to
# a dict with the keys tracks (a set of track numbers) and cells (instance
# to the x span of its M2 bars, in dbu).
proc m2_edge_blockage {block grid} {
    set gx [$grid getGridX]
    set gy [$grid getGridY]
    set step [expr {[lindex $gx 1] - [lindex $gx 0]}]
    set row_step [expr {[lindex $gy 1] - [lindex $gy 0]}]
    set x0 [lindex $gx 0]
    set y0 [lindex $gy 0]
    set pitch [[[[ord::get_db] getTech] findLayer M2] getPitch]
    set cache [dict create]
    set edges [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {![dict exists $cache $name]} {
            dict set cache $name [m2_shapes $master]
        }
        set shapes [dict get $cache $name]
        if {![llength $shapes]} {
            continue
        }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set low [$box xMax]
        set high [$box xMin]
        set placed {}
        foreach shape $shapes {
            lassign $shape sx0 sx1 sy0 sy1
            if {$orient in {MY R180}} {
                set ax0 [expr {[$box xMax] - $sx1}]
                set ax1 [expr {[$box xMax] - $sx0}]
            } else {
                set ax0 [expr {[$box xMin] + $sx0}]
                set ax1 [expr {[$box xMin] + $sx1}]
            }
            if {$orient in {MX R180}} {
                set ay [expr {[$box yMax] - ($sy0 + $sy1) / 2}]
            } else {
                set ay [expr {[$box yMin] + ($sy0 + $sy1) / 2}]
            }
            lappend placed [list $ax0 $ax1 $ay]
            set low [expr {min($low, $ax0)}]
            set high [expr {max($high, $ax1)}]
        }
        foreach shape $placed {
            lassign $shape ax0 ax1 ay
            set track [expr {int(round(double($ay) / $pitch))}]
            set row [expr {int(($ay - $y0) / $row_step)}]
            set first [expr {int(floor(double($ax0 - $x0) / $step))}]
            set last [expr {int(floor(double($ax1 - 1 - $x0) / $step))}]
            for {set i [expr {$first - 1}]} {$i <= $last} {incr i} {
                set key [list $i $row]
                dict set edges $key tracks $track 1
                dict set edges $key cells $inst [list $low $high]
            }
        }
    }
    return $edges
}

# Move one cell off each M2 edge that cell shapes and routes have filled
# An edge counts when cell shapes take at least m2_relief_tracks of its
# tracks and its usage is within one track of its capacity. Of the movable
# cells that block it, the one with the last name moves by the least
# distance that takes its bars off both gcells of the edge, to a whole
# site. Returns the number of cells moved.
proc relieve_m2_edges {block} {
    set grid [$block getGCellGrid]
    set layer [[[ord::get_db] getTech] findLayer M2]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set gap [expr {2 * [$layer getPitch]}]
    set gx [$grid getGridX]
    set moved {}
    dict for {key edge} [m2_edge_blockage $block $grid] {
        lassign $key column row
        if {[dict size [dict get $edge tracks]] < $::m2_relief_tracks} {
            continue
        }
        if {[$grid getUsage $layer $column $row] < [$grid getCapacity $layer $column $row] - 1} {
            continue
        }
        set cells [dict get $edge cells]
        set movable {}
        foreach inst [dict keys $cells] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                lappend movable [$inst getName]
            }
        }
        set movable [lsort $movable]
        if {![llength $movable] || [dict size $cells] < 2} {
            continue
        }
        set inst [$block findInst [lindex $movable end]]
        lassign [dict get $cells $inst] low high
        set right [expr {[lindex $gx [expr {$column + 2}]] + $gap - $low}]
        set left [expr {$high + $gap - [lindex $gx $column]}]
        set shift [expr {$right <= $left ? $right : -$left}]
        set shift [expr {($shift > 0 ? 1 : -1) * int(ceil(abs($shift) / double($site_width))) * $site_width}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        lappend moved $inst
        puts [format "flow: M2 relief moves %s by %.3f um from the edge of gcell %d %d" \
            [$inst getName] [expr {$shift / double([$block getDbUnitsPerMicron])}] $column $row]
    }
    return [llength $moved]
}
