# Hold buffers by class and setup slack

set check_name hold-buffers
source scripts/read_final.tcl
if {![file exists scripts/port_classes.tcl]} {
    fail "no port classes (scripts/port_classes.tcl)"
}
source scripts/port_classes.tcl

# A buffer is setup-critical when a path through it has less than this
# setup slack at the slow corner, in ps.
set critical_margin 50.0

# Find the delay cells of hold repair
# Spare delay cells stand unused in revision 1 and are counted apart.
set buffers {}
set spares 0
foreach cell [get_cells -filter "ref_name =~ HB*" *] {
    if {[string match spare_* [get_full_name $cell]]} {
        incr spares
        continue
    }
    lappend buffers $cell
}
report_progress "[llength $buffers] delay cells, $spares spare ones left out"

# Collect the leaf pins and ports on a net, across partition boundaries
# Inside a partition the net of a port carries the port's name, and its pin
# list leaves out the boundary pin, so that pin is looked up by name.
proc net_ends {net} {
    set queue [list $net]
    set seen {}
    set ends {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical]} {
                lappend ends $pin
                continue
            }
            set inner [get_nets -quiet [get_full_name $pin]]
            if {$inner eq ""} {
                fail "no net inside [get_full_name $pin]"
            }
            lappend queue $inner
        }
        foreach port [get_ports -quiet -of_objects $net] {
            lappend ends $port
        }
        set boundary [get_pins -quiet $name]
        if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
            set outer [get_nets -quiet -of_objects $boundary]
            if {$outer ne ""} {
                lappend queue $outer
            }
        }
    }
    return $ends
}

# Tell ports, drivers and loads apart
# Every pin is named after its instance, so a name without a slash is a port.
proc is_port {object} {
    expr {[string first / [get_full_name $object]] < 0}
}

proc is_driver {object} {
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
        fail "[get_full_name $object] has direction $direction"
    }
    expr {($direction eq "output") != [is_port $object]}
}

# Check for a buffer or delay cell of a chain
proc is_chain_cell {cell} {
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        return 0
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || ![get_property $cell is_buffer]} {
        fail "[get_full_name $cell] ([get_property $cell ref_name]) is not a single-input buffer"
    }
    return 1
}

# Follow a chain back to its real driver
proc chain_driver {cell} {
    set seen {}
    while {1} {
        dict set seen [get_full_name $cell] 1
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
            fail "[get_full_name $input] is unconnected"
        }
        set drivers {}
        foreach end [net_ends $net] {
            if {[is_driver $end]} {
                lappend drivers $end
            }
        }
        if {[llength $drivers] != 1} {
            fail "[get_full_name $input] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        if {[is_port $driver]} {
            return $driver
        }
        set cell [get_cells -of_objects $driver]
        if {![is_chain_cell $cell]} {
            return $driver
        }
        if {[dict exists $seen [get_full_name $cell]]} {
            fail "buffer loop through [get_full_name $cell]"
        }
    }
}

# Follow a chain forward to every load
proc chain_loads {cell} {
    set queue [list $cell]
    set seen {}
    set loads {}
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {[dict exists $seen [get_full_name $cell]]} {
            fail "buffer loop through [get_full_name $cell]"
        }
        dict set seen [get_full_name $cell] 1
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            fail "[get_full_name $output] is unconnected"
        }
        set found 0
        foreach end [net_ends $net] {
            if {[is_driver $end]} {
                continue
            }
            incr found
            if {[is_port $end]} {
                lappend loads $end
                continue
            }
            set load_cell [get_cells -of_objects $end]
            if {[is_chain_cell $load_cell]} {
                lappend queue $load_cell
            } else {
                lappend loads $end
            }
        }
        if {!$found} {
            fail "[get_full_name $output] drives no load"
        }
    }
    return $loads
}

# Name the class of a port of the level
# The top has no crossing classes, so its chip pins go by bus name.
proc level_port_class {port} {
    set name [get_full_name $port]
    if {[llength $::partitions]} {
        return [regsub {\[\d+\]$} $name {}]
    }
    if {[catch {port_class $::design $name} class]} {
        fail $class
    }
    return $class
}

# Sort the delay cells by where their chains start and end
# A cell that fits two classes goes to the first of inputs, outputs and scan
# hops. A trunk that feeds an SI pin and other loads counts as a scan hop.
set counts {}
foreach cell $buffers {
    set driver [chain_driver $cell]
    set output_classes {}
    set scan_load 0
    foreach load [chain_loads $cell] {
        if {[is_port $load]} {
            lappend output_classes [level_port_class $load]
        } elseif {[get_property $load name] eq "SI"} {
            set scan_load 1
        }
    }
    set output_classes [lsort -unique $output_classes]
    if {[is_port $driver]} {
        dict incr counts "inputs [level_port_class $driver]"
    } elseif {[llength $output_classes] > 1} {
        fail "[get_full_name $cell] reaches outputs of classes [join $output_classes {, }]"
    } elseif {[llength $output_classes]} {
        dict incr counts "outputs [lindex $output_classes 0]"
    } elseif {$scan_load && [get_property $driver name] in {Q QN}
            && [get_property [get_cells -of_objects $driver] is_sequential]} {
        dict incr counts "scan_hops -"
    } else {
        dict incr counts "inside -"
    }
}

# Report the counts of each class
set level $design$::env(GRADE_SUFFIX)
set rows {}
foreach class {inputs outputs scan_hops inside} {
    set total 0
    set parts {}
    foreach key [lsort [dict keys $counts "$class *"]] {
        set port_class [lindex $key 1]
        set count [dict get $counts $key]
        incr total $count
        lappend rows [list $level $class $port_class $count]
        if {$port_class ne "-"} {
            lappend parts "$port_class $count"
        }
    }
    if {!$total} {
        lappend rows [list $level $class - 0]
    }
    set split [expr {[llength $parts] ? " ([join $parts {, }])" : ""}]
    report_progress "[string map {_ { }} $class]: $total delay cells$split"
}

# Write the table of classes
# Without HOLD_CLASSES_OUT it goes to the grade's default check folder.
if {[info exists ::env(HOLD_CLASSES_OUT)]} {
    set table $::env(HOLD_CLASSES_OUT)
} else {
    set table [expr {$::env(GRADE_SUFFIX) eq "" ? "build" : "build/fast"}]/checks/hold_classes.$design.tsv
}
if {[catch {
    file mkdir [file dirname $table]
    set file [open $table w]
    puts $file [join {level class port_class count} \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
} message]} {
    fail "cannot write $table: $message"
}
report_progress "classes written to $table"

# Measure the setup slack through each
set critical 0
set worst ""
set worst_name ""
set endpoints {}
foreach cell $buffers {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    set slack [expr {double($slack)}]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_name [get_full_name $cell]
    }
    if {$slack < $critical_margin} {
        incr critical
        foreach path [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $critical_margin] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
}
if {![llength $buffers]} {
    puts "PASS $check_name: $design carries no hold buffer"
    exit 0
}
if {$worst eq ""} {
    fail "no setup slack through any of the [llength $buffers] delay cells"
}
report_progress [format "worst setup slack through one at SS %.1f ps (%s)" $worst $worst_name]
puts [format "PASS %s: %s carries %d hold buffers, %d of them within %.0f ps of a setup miss at SS, on %d endpoints" \
    $check_name $design [llength $buffers] $critical $critical_margin [dict size $endpoints]]
