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
    set path $run/timing/func/[dict get {slow SS fast FF} $corner]/effective.sdc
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

set results {}
set classes {}
set unread {}
foreach name $partitions {
    set instances [get_cells -filter "ref_name == $name" *]
    foreach corner $corners {
        lassign [port_budgets $name $corner] reference budgets
        foreach instance $instances {
            set label [get_full_name $instance]
            set times [pin_arrival [get_pins $label/$reference] $corner]
            if {![llength $times]} {
                fail "no clock arrival at $label/$reference"
            }
            lassign $times ref_early ref_late
            report_progress [format "%s %s reference %s early %.1f late %.1f ps" $corner $label $reference \
                $ref_early $ref_late]
            foreach pin [get_pins $label/*] {
                set port [get_property $pin name]
                if {$port eq "clk"} {
                    continue
                }
                set class [port_class $name $port]
                set direction [get_property $pin direction]
                if {$direction eq "input"} {
                    set loads [inner_pins $label $port input]
                    set earliest {}
                    foreach load $loads {
                        set times [pin_arrival $load $corner]
                        if {[llength $times]} {
                            lappend earliest [lindex $times 0]
                        }
                    }
                    if {![llength $earliest]} {
                        continue
                    }
                    set outside [expr {[tcl::mathfunc::min {*}$earliest] - $ref_early}]
                } else {
                    set drivers [inner_pins $label $port output]
                    if {[llength $drivers] != 1} {
                        continue
                    }
                    set loads [outer_loads $pin]
                    if {![llength $loads]} {
                        continue
                    }
                    set driver [get_full_name [lindex $drivers 0]]
                    with_output_to_variable text {report_checks -through [lindex $drivers 0] -through $loads \
                        -scenes $corner -path_delay min -format full -digits 4}
                    if {[string match "*No paths found*" $text]} {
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
                    set required [expr {$arrival - $slack}]
                    set outside [expr {$ref_late - $required}]
                }
                if {![dict exists $budgets $port]} {
                    fail "no minimum delay of $name port $port in sign-off's constraints"
                }
                set budget [dict get $budgets $port]
                set key [list $name $class $direction $corner]
                if {![dict exists $results $key] || $outside - $budget < [lindex [dict get $results $key] 2]} {
                    dict set results $key [list $outside $budget [expr {$outside - $budget}] [get_full_name $pin]]
                }
                dict lappend classes [list $name $class] [get_full_name $pin]
            }
        }
    }
}

# Judge each class against its budget
set misses {}
if {![dict size $results]} {
    fail "no partition pin was timed"
}
foreach key [lsort [dict keys $results]] {
    lassign $key name class direction corner
    lassign [dict get $results $key] outside budget margin pin
    set verdict [expr {$margin >= 0 ? "ok" : "MISS"}]
    report_progress [format "%-8s %-16s %-6s %-4s outside min %7.1f ps, budget %5.1f ps %s (%s)" $name $class \
        $direction $corner $outside $budget $verdict $pin]
    if {$verdict eq "MISS"} {
        lappend misses [format "%s %s %s at %s: %.1f ps < %.1f ps at %s" $name $class $direction $corner \
            $outside $budget $pin]
    }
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
if {[llength $misses]} {
    fail "[llength $misses] classes below their minimum delay: [join $misses {; }]"
}
puts "PASS $check_name: every partition pin's outside minimum delay is at least its own at $corners"
