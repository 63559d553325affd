# Clock arrival for the hand-off constraints

proc fail {reason} {
    puts "FAIL port-arrival: $reason"
    exit 1
}

proc report_progress {text} {
    puts "port-arrival: $text"
}

set corner $::env(ARRIVAL_CORNER)
set out $::env(ARRIVAL_OUT)

# Read the cells of the corner and the final layout
foreach name {ARRIVAL_DB ARRIVAL_SPEF SDC_FILE} {
    if {![file exists $::env($name)]} {
        fail "$name names $::env($name), which is missing"
    }
}
define_corners $corner
foreach lib $::env(ARRIVAL_LIBS) {
    if {![file exists $lib]} {
        fail "no Liberty $lib"
    }
    read_liberty -corner $corner $lib
}
read_db $::env(ARRIVAL_DB)
read_spef -corner $corner $::env(ARRIVAL_SPEF)
report_progress "$corner corner of [current_design] from $::env(ARRIVAL_DB) and $::env(ARRIVAL_SPEF)"

# Read the reference register and sinks of each clock from sign-off
# Its timing record holds one line a register and one a reference, with
# times in ns. This session's timer may differ from sign-off's by a tenth of
# a ps, so larger gaps fail.
set tolerance 0.25
if {![file exists $::env(ARRIVAL_RECORD)]} {
    fail "no sign-off timing record $::env(ARRIVAL_RECORD)"
}
set reference {}
set sink_count {}
set sink_sum {}
set logged_sink {}
set record [open $::env(ARRIVAL_RECORD)]
while {[gets $record line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference {
            lassign $fields kind name pin time
            dict set reference $name [list $pin [expr {$time * 1000.0}]]
        }
        sink {
            lassign $fields kind name pin time
            dict incr sink_count $name
            dict set sink_sum $name [expr {([dict exists $sink_sum $name] ? [dict get $sink_sum $name] : 0.0) \
                + $time * 1000.0}]
            dict set logged_sink $name $pin [expr {$time * 1000.0}]
        }
    }
}
close $record

# Take the clocks, derates and port environment from the constraints
# Only the lines above the port delays are read, because the port delays
# themselves depend on the arrival that is measured here.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set head [lsearch -regexp [split $text \n] {^\s*source\s+\S*sdc\.tcl\s*$}]
if {$head < 0} {
    fail "$::env(SDC_FILE) sources no arrival helper, so there is nothing to resolve"
}
set sdc_mode func
if {[info exists ::env(GRADE)]} {
    set sdc_grade $::env(GRADE)
}
eval [join [lrange [split $text \n] 0 [expr {$head - 1}]] \n]
set_propagated_clock [all_clocks]

# Give the early and late arrival of a clock's rising edge at a pin
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

# Find each clock's registers
# SRAMs, partitions, clock gates and dividers are no sinks of the tree and
# are left out.
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set origin [lindex [rising_arrival [lindex [get_property $clock sources] 0] $name] 1]
    set latency {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $output clocks]]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        lassign [rising_arrival $pin $name] early late
        dict set latency [get_full_name $pin] [list [expr {$early - $origin}] [expr {$late - $origin}]]
    }
    if {![dict size $latency]} {
        fail "$name reaches no register"
    }

    # Average the midpoints of early and late
    set sum 0.0
    dict for {pin times} $latency {
        set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2}]
    }
    set mean [expr {$sum / [dict size $latency]}]

    # Compare with the sign-off run and take its reference register
    # Sign-off times every port against the clock pin of one register whose
    # arrival is nearest the mean, and the port delays take that register's
    # early and late arrival. Its record names the register and gives each
    # register's arrival. The means are compared with each other, and the
    # reference register with itself below: a register nearest the mean
    # can lie a ps or more from it where a clock's registers fall into
    # groups, as aclk's do.
    if {![dict exists $reference $name]} {
        fail "the sign-off record $::env(ARRIVAL_RECORD) names no reference register of $name"
    }
    lassign [dict get $reference $name] pin logged
    if {![dict exists $latency $pin]} {
        fail "the reference register $pin of $name is no register of this layout"
    }
    set logged_sinks [expr {[dict exists $sink_count $name] ? [dict get $sink_count $name] : 0}]
    if {[dict size $latency] != $logged_sinks} {
        fail "$name reaches [dict size $latency] registers here and $logged_sinks in sign-off"
    }
    set logged_mean [expr {[dict get $sink_sum $name] / $logged_sinks}]
    if {abs($mean - $logged_mean) > $tolerance} {
        fail [format "mean arrival of %s is %.3f ps here and %.3f ps in sign-off" $name $mean $logged_mean]
    }

    # Centre the reference register's early and late arrival on sign-off's
    # Only the spread between early and late is this session's own.
    lassign [dict get $latency $pin] early late
    set middle [dict get $logged_sink $name $pin]
    if {abs(($early + $late) / 2 - $middle) > $tolerance} {
        fail [format "%s arrives at %.3f ps here and %.3f ps in sign-off" $pin [expr {($early + $late) / 2}] $middle]
    }
    set half [expr {($late - $early) / 2}]
    set early [expr {$middle - $half}]
    set late [expr {$middle + $half}]
    report_progress [format "%s %s: %d registers, mean arrival %.3f ps (sign-off %.3f ps)" \
        $corner $name [dict size $latency] $mean $logged_mean]
    report_progress [format "%s %s: reference %s at %.3f ps in sign-off, early %.3f ps, late %.3f ps" \
        $corner $name $pin $middle $early $late]
    lappend lines [format "%s %s %.3f %.3f %.3f %s" $name $corner $logged_mean $early $late $pin]
}

# Write one line a clock: name, corner, mean arrival, early and late
# arrival of the reference register in ps, and its clock pin
set file [open $out w]
puts $file [join $lines \n]
close $file
puts "PASS port-arrival: wrote $out"
