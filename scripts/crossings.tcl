# Hold across the partition boundaries, in flat timing

# Every partition pin is timed flat, with the netlists and parasitics of
# every level, at one corner a session. A partition's own constraints count
# each port from the early (inputs) or late (outputs) clock arrival of one
# reference register inside it, and the constraints as sign-off read them
# name that register and give each port's minimum delay. Here the register's
# arrival is read in the flat design, and for each pin:
#   input:  outside minimum delay = earliest arrival at the pin's first
#           cells inside the partition - reference early arrival
#   output: outside minimum delay = reference late arrival - the latest
#           time by which the pin's data may change and still meet hold
#           at every register that it reaches outside (its driver's
#           arrival minus the worst hold slack through it and the loads)
# The outside minimum delay must be at least the port's minimum delay at
# every pin of every instance. CROSSINGS_REPORT names a file for the worst
# hold path of each class with its clock arrivals.

set check_name crossings
source scripts/read_final.tcl
source scripts/port_classes.tcl

# Earliest and latest arrival at a pin from clk's rising edge
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![string match {(clk ^)*} [string trim $line]]} {
            continue
        }
        foreach {- a b} [regexp -all -inline {(-?[0-9]+\.?[0-9]*):(-?[0-9]+\.?[0-9]*)} $line] {
            lappend early $a
            lappend late $b
        }
    }
    if {![llength $early]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Read a partition's reference register and port minimum delays, in ps
# Sign-off writes the constraints as it read them for each mode and corner.
proc port_budgets {name corner} {
    set run build/signoff/$name$::env(GRADE_SUFFIX)
    if {[info exists ::env(TIMING_SIGNOFF_$name)]} {
        set run $::env(TIMING_SIGNOFF_$name)
    }
    set path $run/timing/$::mode/[dict get {slow SS fast FF} $corner]/effective.sdc
    if {![file exists $path]} {
        fail "no constraints as sign-off read them, $path"
    }
    set file [open $path]
    set budgets {}
    set reference {}
    while {[gets $file line] >= 0} {
        if {![regexp {^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{clk\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> direction value pin port]} {
            continue
        }
        dict set budgets $port [expr {$value * 1000.0}]
        lappend reference $pin
    }
    close $file
    set reference [lsort -unique $reference]
    if {[llength $reference] != 1 || ![dict size $budgets]} {
        fail "$path gives [dict size $budgets] port minimum delays against [llength $reference] reference registers"
    }
    list [lindex $reference 0] $budgets
}

# Leaf pins inside an instance on the net of one of its ports
# The partition's netlist names the net of a port as the port.
proc inner_pins {instance port direction} {
    set net [get_nets -quiet $instance/$port]
    if {$net eq ""} {
        return {}
    }
    set found {}
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_full_name $leaf] ne "$instance/$port" && [get_property $leaf direction] eq $direction} {
            lappend found $leaf
        }
    }
    return $found
}

# Leaf loads outside an instance on the net of one of its output pins,
# inside other partitions too
proc outer_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set found {}
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] eq [get_full_name $pin] || [get_property $other direction] ne "input"} {
            continue
        }
        if {[get_property $other is_hierarchical]} {
            set found [concat $found [inner_pins [file dirname [get_full_name $other]] \
                [file tail [get_full_name $other]] input]]
        } else {
            lappend found $other
        }
    }
    return $found
}

# Find the partition output that drives an input pin
# The top may buffer or invert the net between two partitions. A register
# or gate of the top ends the search, and the pin is then fed by the top.
proc driving_port {pin} {
    set net [get_nets -quiet -of_objects $pin]
    for {set step 0} {$step < 20 && $net ne ""} {incr step} {
        set next ""
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] ne "output"} {
                continue
            }
            if {[get_property $other is_hierarchical]} {
                return [list [file dirname [get_full_name $other]] [file tail [get_full_name $other]]]
            }
            set cell [get_cells -of_objects $other]
            set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] != 1} {
                return {}
            }
            set next [get_nets -quiet -of_objects $inputs]
        }
        set net $next
    }
    return {}
}

# Read each partition's reference register and port minimum delays
set references {}
set budgets {}
foreach name $partitions {
    foreach corner $corners {
        lassign [port_budgets $name $corner] reference table
        dict set budgets $name $table
        foreach instance [get_cells -filter "ref_name == $name" *] {
            set label [get_full_name $instance]
            set times [pin_arrival [get_pins $label/$reference] $corner]
            if {![llength $times]} {
                fail "no clock arrival at $label/$reference"
            }
            dict set references $label $corner $times
            dict set references $label partition $name
            report_progress [format "%s %s reference %s early %.1f late %.1f ps" $corner $label $reference {*}$times]
        }
    }
}

# Measure every pin
# A pin with no timed path is left out only where its minimum delay is 0,
# such as scan_en under case analysis or scan_out in the functional mode.
# An input that no cell inside the partition reads, such as eq_train's byte
# offset bits cfg_addr[1:0] of its word-addressed register window, holds
# nothing whatever its budget, and is counted apart.
set results {}
set classes {}
set unread {}
set skipped {}
set unloaded {}
set counts {}
dict for {label entry} $references {
    set name [dict get $entry partition]
    foreach corner $corners {
        lassign [dict get $entry $corner] ref_early ref_late
        foreach pin [get_pins $label/*] {
            set port [get_property $pin name]
            if {$port eq "clk"} {
                continue
            }
            if {![dict exists $budgets $name $port]} {
                fail "no minimum delay of $name port $port in sign-off's constraints"
            }
            set budget [dict get $budgets $name $port]
            set class [port_class $name $port]
            set direction [get_property $pin direction]
            set promised {}
            if {$direction eq "input"} {
                set inner [inner_pins $label $port input]
                if {![llength $inner]} {
                    lappend unloaded [list $budget [get_full_name $pin] $corner]
                    continue
                }
                set earliest {}
                foreach load $inner {
                    set times [pin_arrival $load $corner]
                    if {[llength $times]} {
                        lappend earliest [lindex $times 0]
                    }
                }
                if {![llength $earliest]} {
                    lappend skipped [list $budget [get_full_name $pin] $corner]
                    continue
                }
                set earliest [tcl::mathfunc::min {*}$earliest]
                set outside [expr {$earliest - $ref_early}]

                # Count only what the driving partition promises
                # Its own constraints hold its output to the reference's late
                # arrival less the port's minimum delay, and the wire between
                # the two partitions adds to that.
                set source [driving_port $pin]
                if {[llength $source]} {
                    lassign $source driver_label driver_port
                    set driver_name [dict get $references $driver_label partition]
                    set driver_late [lindex [dict get $references $driver_label $corner] 1]
                    set promise [dict get $budgets $driver_name $driver_port]
                    set drivers [inner_pins $driver_label $driver_port output]
                    set times [pin_arrival [lindex $drivers 0] $corner]
                    if {[llength $drivers] != 1 || ![llength $times]} {
                        fail "no driver arrival at $driver_label/$driver_port"
                    }
                    set wire [expr {$earliest - [lindex $times 0]}]
                    set promised [expr {$driver_late - $promise + $wire - $ref_early}]
                }
            } else {
                set drivers [inner_pins $label $port output]
                set loads [outer_loads $pin]
                if {[llength $drivers] != 1 || ![llength $loads]} {
                    lappend skipped [list $budget [get_full_name $pin] $corner]
                    continue
                }
                set driver [get_full_name [lindex $drivers 0]]
                with_output_to_variable text {report_checks -through [lindex $drivers 0] -through $loads \
                    -scenes $corner -path_delay min -format full -digits 4}
                if {[string match "*No paths found*" $text]} {
                    lappend skipped [list $budget [get_full_name $pin] $corner]
                    continue
                }
                set arrival {}
                set slack {}
                foreach line [split $text \n] {
                    set fields [regexp -all -inline {\S+} $line]
                    if {$arrival eq "" && [lsearch -exact $fields $driver] >= 0
                            && [string is double -strict [lindex $fields 1]]} {
                        set arrival [lindex $fields 1]
                    }
                    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
                        set slack $value
                    }
                }
                if {$arrival eq "" || $slack eq ""} {
                    report_progress "unread hold path through [get_full_name $pin] at $corner"
                    lappend unread [get_full_name $pin]
                    continue
                }
                set outside [expr {$ref_late - ($arrival - $slack)}]
            }
            set key [list $name $class $direction $corner]
            dict incr counts $key
            if {![dict exists $results $key] || $outside - $budget < [lindex [dict get $results $key] 2]} {
                dict set results $key [list $outside $budget [expr {$outside - $budget}] [get_full_name $pin]]
            }
            if {$promised ne ""} {
                set key [list $name $class promised $corner]
                dict incr counts $key
                if {![dict exists $results $key] || $promised - $budget < [lindex [dict get $results $key] 2]} {
                    dict set results $key [list $promised $budget [expr {$promised - $budget}] \
                        [get_full_name $pin] $driver_label/$driver_port]
                }
            }
            dict lappend classes [list $name $class] [get_full_name $pin]
        }
    }
}

# Judge each class against its budget
# An input fed by another partition is judged twice: on the delay that the
# outside gives, and on what the driving partition's constraints promise.
set misses {}
if {![dict size $results]} {
    fail "no partition pin was timed"
}
foreach key [lsort [dict keys $results]] {
    lassign $key name class direction corner
    lassign [dict get $results $key] outside budget margin pin driver
    set verdict [expr {$margin >= 0 ? "ok" : "MISS"}]
    set where [expr {$driver eq "" ? $pin : "$pin from $driver"}]
    report_progress [format "%s %-8s %-14s %-8s %-4s %4d pins, outside min %7.1f ps, budget %5.1f ps %s (%s)" \
        $mode $name $class $direction $corner [dict get $counts $key] $outside $budget $verdict $where]
    if {$verdict eq "MISS"} {
        lappend misses [format "%s %s %s at %s: %.1f ps < %.1f ps at %s" $name $class $direction $corner \
            $outside $budget $where]
    }
}
set bare [lsearch -all -inline -exact -real -not -index 0 $skipped 0.0]
report_progress "[llength $skipped] pin timings left out for want of a timed path, [llength $bare] of them with a budget"
if {[llength $unloaded]} {
    report_progress "[llength $unloaded] input pin timings left out because no cell inside the partition reads the pin,\
        such as [lindex $unloaded 0 1]"
}

# Report the worst hold path through each class
if {[info exists ::env(CROSSINGS_REPORT)]} {
    set out [open $::env(CROSSINGS_REPORT) w]
    close $out
    dict for {key pins} $classes {
        lassign $key name class
        foreach corner $corners {
            set through {}
            foreach pin [lsort -unique $pins] {
                set instance [file dirname $pin]
                set port [file tail $pin]
                foreach leaf [concat [inner_pins $instance $port input] [inner_pins $instance $port output]] {
                    lappend through $leaf
                }
            }
            set path [find_timing_paths -through $through -scenes $corner -path_delay min -group_path_count 1 \
                -endpoint_path_count 1]
            if {![llength $path]} {
                continue
            }
            report_progress [format "%s %s %s worst hold slack %+.1f ps, %s to %s" $name $class $corner \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
            with_output_to_variable text {report_checks -through $through -scenes $corner -path_delay min \
                -format full_clock_expanded -digits 1}
            set out [open $::env(CROSSINGS_REPORT) a]
            puts $out "# $name $class, $corner corner"
            puts $out $text
            close $out
        }
    }
}

if {[llength $unread]} {
    fail "[llength $unread] output pins whose hold path could not be read, such as [lindex $unread 0]"
}
if {[llength $bare]} {
    lassign [lindex $bare 0] budget pin corner
    fail "[llength $bare] pins with a minimum delay have no timed path, such as $pin at $corner ($budget ps)"
}
if {[llength $misses]} {
    fail "[llength $misses] classes below their minimum delay: [join $misses {; }]"
}
puts "PASS $check_name: in mode $mode at $corners, every partition pin's outside minimum delay, and every\
    partition input's promised one, is at least its minimum delay"
