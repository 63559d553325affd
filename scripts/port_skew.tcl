# Clock arrival at the port registers

set check_name port-skew
source scripts/read_final.tcl

# Port registers may stand this far from the mean arrival of their clock's
# registers: 5% of the period or 30 ps, whichever is more.
set skew_share 0.05
set skew_floor 30.0

# Give the midpoint of the early and late arrival of a clock's rising edge
proc rising_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Find the registers behind the inputs and ahead of the outputs
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    set port
}]
set port_pins {}
foreach end [find_timing_paths -from $inputs -scenes [lindex $corners 0] -path_delay max \
        -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne "" && $pin ne "NULL"} {
        dict set port_pins [get_full_name $pin] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set port_pins [get_full_name $pin] 1
}

# Measure each clock's registers at each corner
# Clock gates and SRAMs are no sinks of the tree and are left out. At the
# top the partitions' registers count as well, as the flat reading of the
# top's constraints counts them.
set worst {}
set misses {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set limit [expr {max($skew_share * $period, $skew_floor)}]
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
            lappend sinks $pin
        }
    }
    set at_ports [lmap pin $sinks {
        if {![dict exists $port_pins [get_full_name $pin]]} continue
        set pin
    }]
    if {![llength $at_ports]} {
        report_progress "$name reaches no port register"
        continue
    }
    set source [lindex [get_property $clock sources] 0]
    foreach corner $corners {
        set origin [rising_arrival $source $name $corner]
        set latency {}
        foreach pin $sinks {
            dict set latency $pin [expr {[rising_arrival $pin $name $corner] - $origin}]
        }
        set times [dict values $latency]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low Inf
        set high -Inf
        set far -1.0
        set over 0
        foreach pin $at_ports {
            set offset [expr {[dict get $latency $pin] - $mean}]
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            if {abs($offset) > $far} {
                set far [expr {abs($offset)}]
                set far_pin [get_full_name $pin]
            }
            if {abs($offset) > $limit} {
                incr over
            }
        }
        report_progress [format "%s %s: %d registers, insertion delay %.1f ps, skew %.1f ps" $corner $name \
            [llength $times] $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        report_progress [format "%s %s: %d port registers from %+.1f to %+.1f ps of the mean, limit %.1f ps" \
            $corner $name [llength $at_ports] $low $high $limit]
        if {![llength $worst] || $far / $limit > [lindex $worst 0] / [lindex $worst 1]} {
            set worst [list $far $limit $corner $name $far_pin]
        }
        if {$over} {
            lappend misses [format "%s %s %d port registers over %.1f ps, worst %.1f ps at %s" \
                $corner $name $over $limit $far $far_pin]
        }
    }
}

# Give the verdict
if {![llength $worst]} {
    fail "$design has no port register on a clock"
}
if {[llength $misses]} {
    fail "$design [join $misses {, }]"
}
if {[llength $unextracted]} {
    fail "$design timed without the parasitics of [join $unextracted {, }]"
}
lassign $worst far limit corner name pin
puts [format "PASS %s: %s port registers within %.1f ps of the mean arrival (%s %s at %s), limit %.1f ps" \
    $check_name $design $far $corner $name $pin $limit]
