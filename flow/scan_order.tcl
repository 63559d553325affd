# Scan chains in clock tree order

# Read the chains stitched at placement
set file [open $build/scan_chains.placed.txt]
set chain_lines [split [string trim [read $file]] \n]
close $file
set chain_plan {}
set chained [dict create]
foreach line $chain_lines {
    set names [lassign $line kind bit clock count]
    set flops {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan: no flop $name of chain $bit"
        }
        lappend flops $inst
        dict set chained $clock $inst 1
    }
    lappend chain_plan [list $bit $clock $count $flops]
}

# Give the centre of an instance or a port, in dbu
proc box_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the distance of two points along the axes
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# List what a clock net drives
# A chained flop is a leaf of the tree, and a buffer, inverter or clock gate
# opens a subtree on its output net. Each subtree is listed with the centre
# and count of its flops.
proc tree_items {net flops} {
    if {[dict exists $::tree_cache $net]} {
        return [dict get $::tree_cache $net]
    }
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $flops $inst]} {
            lappend items [list flop $inst [box_centre $inst] 1]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set child [$output getNet]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach item [tree_items $child $flops] {
            lassign $item kind object at weight
            set sum_x [expr {$sum_x + [lindex $at 0] * $weight}]
            set sum_y [expr {$sum_y + [lindex $at 1] * $weight}]
            incr count $weight
        }
        if {$count} {
            lappend items [list tree $child [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $count]
        }
    }
    dict set ::tree_cache $net $items
    return $items
}

# Walk a clock net's subtree depth first
# At each net the nearest flop or subtree comes next, so that a chain takes
# every flop of a leaf before it moves on, and the next leaf is a sibling.
proc tree_walk {net flops} {
    set items [tree_items $net $flops]
    while {[llength $items]} {
        set best 0
        set best_distance [manhattan [lindex $items 0 2] $::walk_at]
        for {set i 1} {$i < [llength $items]} {incr i} {
            set d [manhattan [lindex $items $i 2] $::walk_at]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        lassign [lindex $items $best] kind object at
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend ::walk_order $object
            set ::walk_at $at
        } else {
            tree_walk $object $flops
        }
    }
}

# List the orders of a list
proc permutations {values} {
    if {[llength $values] <= 1} {
        return [list $values]
    }
    set result {}
    foreach value $values {
        set index [lsearch -exact $values $value]
        foreach rest [permutations [lreplace $values $index $index]] {
            lappend result [concat [list $value] $rest]
        }
    }
    return $result
}

# Give the flop whose QN reaches a flop's SI through buffers and inverters
proc launch_flop {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm SI] ne "NULL"} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

# Count the hops between flops on different clock nets, and their length
proc hop_summary {flops} {
    set crossings 0
    set length 0
    foreach capture $flops {
        set launch [launch_flop $capture]
        if {$launch eq "NULL"} {
            continue
        }
        if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
            incr crossings
        }
        set length [expr {$length + [manhattan [box_centre $launch] [box_centre $capture]]}]
    }
    list $crossings [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find each chain's ends
# A chain starts on the output of the scan_in port buffer and ends on the
# input of the scan_out port buffer. Repair buffers between those and the
# old end flops are left with no load and go below, since they were sized
# and placed for the old ends.
foreach plan $chain_plan {
    lassign $plan bit clock
    set port [$block findBTerm "scan_in\[$bit\]"]
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; $iterm getInst}]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    set head([list $clock $bit]) $net
    set in_at [box_centre $port]

    set port [$block findBTerm "scan_out\[$bit\]"]
    set load $port
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set load [$inst findITerm A]
        }
    }
    set tail([list $clock $bit]) $load
    set port_at([list $clock $bit]) [list $in_at [box_centre $port]]
}

# Order each clock's flops along its tree
# The walk starts at the scan ports. It is then cut into the chains' own
# lengths, with the chains taken in the order and direction that keeps the
# wires to their ports shortest.
set order [dict create]
set dbu [$block getDbUnitsPerMicron]
dict for {clock flops} $chained {
    set bits [lmap plan $chain_plan {if {[lindex $plan 1] ne $clock} continue; lindex $plan 0}]
    set ports [lmap bit $bits {lindex $port_at([list $clock $bit]) 0}]
    set ::walk_at [list [expr {[tcl::mathop::+ {*}[lmap at $ports {lindex $at 0}]] / [llength $ports]}] \
        [expr {[tcl::mathop::+ {*}[lmap at $ports {lindex $at 1}]] / [llength $ports]}]]
    set ::walk_order {}
    set ::tree_cache [dict create]
    tree_walk [[$block findBTerm $clock] getNet] $flops
    if {[llength $::walk_order] != [dict size $flops]} {
        error "scan: the tree of $clock reaches [llength $::walk_order] of its [dict size $flops] chained flops"
    }
    set lengths [dict create]
    foreach plan $chain_plan {
        lassign $plan bit plan_clock count
        if {$plan_clock eq $clock} {
            dict set lengths $bit $count
        }
    }
    set best {}
    foreach sequence [permutations $bits] {
        set cost 0
        set start 0
        set cut {}
        foreach bit $sequence {
            set end [expr {$start + [dict get $lengths $bit] - 1}]
            lassign $port_at([list $clock $bit]) in out
            set first [box_centre [lindex $::walk_order $start]]
            set last [box_centre [lindex $::walk_order $end]]
            set forward [expr {[manhattan $in $first] + [manhattan $last $out]}]
            set backward [expr {[manhattan $in $last] + [manhattan $first $out]}]
            set cost [expr {$cost + min($forward, $backward)}]
            lappend cut $bit $start $end [expr {$backward < $forward}]
            set start [expr {$end + 1}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $cut]
        }
    }
    foreach {bit start end reverse} [lindex $best 1] {
        set chain [lrange $::walk_order $start $end]
        dict set order $bit [expr {$reverse ? [lreverse $chain] : $chain}]
    }
    puts [format "flow: %s chains take their flops along the tree, %.0f um of port wire" $clock \
        [expr {[lindex $best 0] / $dbu}]]
}

# Stitch the chains anew
set all_flops [concat {*}[lmap plan $chain_plan {lindex $plan 3}]]
set before [hop_summary $all_flops]
set loose {}
foreach plan $chain_plan {
    foreach flop [lindex $plan 3] {
        set pin [$flop findITerm SI]
        lappend loose [$pin getNet]
        $pin disconnect
    }
}
foreach plan $chain_plan {
    lassign $plan bit clock
    set source $head([list $clock $bit])
    foreach flop [dict get $order $bit] {
        [$flop findITerm SI] connect $source
        set source [[$flop findITerm QN] getNet]
    }
    set load $tail([list $clock $bit])
    lappend loose [$load getNet]
    $load disconnect
    $load connect $source
}

# Remove the buffers that served only the old hops
set removed 0
set gone [dict create]
foreach net [lsort -unique $loose] {
    while {$net ne "NULL" && ![dict exists $gone $net] && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set gone $net 1
        incr removed
        set net $next
    }
}
set after [hop_summary $all_flops]
puts [format "flow: scan hops across clock nets %d before, %d after, flop to flop wire %.0f um before, %.0f um after" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
puts "flow: $removed chain buffers removed"

# Write the chains in their new order
set report [open $build/scan_chains.txt w]
foreach plan $chain_plan {
    lassign $plan bit clock count
    set chain [dict get $order $bit]
    puts $report "chain $bit $clock [llength $chain] [lmap flop $chain {$flop getName}]"
    puts "flow: chain $bit on $clock with [llength $chain] flops"
}
close $report
