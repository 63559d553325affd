# Pin placement

source flow/setup.tcl
load_stage floorplan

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

# Constrain interfaces to their edges
# Each bus is kept together and in bit order, so that the partitions that
# face each other across a channel see the same order.
foreach {region patterns} $pin_regions {
    set count 0
    foreach pattern $patterns {
        foreach group [bus_bits $pattern] {
            set_io_pin_constraint -pin_names $group -region $region -group -order
            incr count [llength $group]
        }
    }
    puts "flow: $count pins in $region"
}

# Place pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2

save_stage pins
