# Pin placement of the top

source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_lengths [dict create \
    top [expr {[$die dx] / double($dbu)}] bottom [expr {[$die dx] / double($dbu)}] \
    left [expr {[$die dy] / double($dbu)}] right [expr {[$die dy] / double($dbu)}]]

# Collect the bits of each bus in order
proc bus_bits {pattern} {
    set buses [dict create]
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bit 0
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set bus $name
        }
        dict lappend buses $bus [list $bit $port]
    }
    set groups {}
    dict for {bus bits} $buses {
        lappend groups [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    }
    return $groups
}

# Place the pins from a list or by the interfaces' stretches
if {[info exists pin_places]} {
    source flow/pin_places.tcl
} else {
    # Constrain interfaces to their stretches
    # A bus spread in pieces keeps each piece together and in bit order, so
    # that position 0 of the code input and of the soft output lies at the
    # west end.
    foreach {edge stretch patterns pieces} $pin_spans {
        set length [dict get $edge_lengths $edge]
        lassign [lmap value $stretch {expr {$value < 0 ? $length + $value : $value}}] from to
        set count 0
        foreach pattern $patterns {
            foreach group [bus_bits $pattern] {
                set size [expr {int(ceil(double([llength $group]) / $pieces))}]
                set step [expr {($to - $from) / $pieces}]
                for {set piece 0} {$piece < $pieces} {incr piece} {
                    set bits [lrange $group [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
                    if {![llength $bits]} {
                        continue
                    }
                    set region [format "%s:%.3f-%.3f" $edge [expr {$from + $piece * $step}] \
                        [expr {$from + ($piece + 1) * $step}]]
                    set_io_pin_constraint -pin_names $bits -region $region -group -order
                    incr count [llength $bits]
                }
            }
        }
        puts [format "flow: %d pins of %s on the %s edge from %.2f to %.2f um" $count $patterns $edge $from $to]
    }

    # Place pins
    place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2

    # Level the second bus of each pair with the first, bit by bit
    # The placer may put two buses of equal stretches on different tracks,
    # while abutted slices need them at one height.
    if {[info exists pin_pairs]} {
        foreach {first second} $pin_pairs {
            set moved 0
            foreach group [bus_bits $second] {
                foreach port $group {
                    set name [get_full_name $port]
                    set partner [$block findBTerm [string map [list $second $first] $name]]
                    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
                    set box [lindex [$bpin getBoxes] 0]
                    set partner_box [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
                    set y [expr {([$partner_box yMin] + [$partner_box yMax]) / 2.0 / $dbu}]
                    if {abs($y - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) < 1e-6} {
                        continue
                    }
                    place_pin -pin_name $name -layer [[$box getTechLayer] getName] \
                        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y] \
                        -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
                    incr moved
                }
            }
            puts "flow: $moved pins of $second moved to the heights of $first"
        }
    }
}

save_stage pins
