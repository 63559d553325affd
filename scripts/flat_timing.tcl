# Flat timing across the hierarchy

set check_name flat-timing
source scripts/read_final.tcl

# Report the worst paths
if {[info exists ::env(TIMING_REPORT)]} {
    report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(TIMING_REPORT)
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(TIMING_REPORT)
    report_progress "worst paths in $::env(TIMING_REPORT)"
}

# Measure setup and hold at each corner
set results {}
set misses {}
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $worst]} {
            fail "no $check path is timed at the $corner corner"
        }
        set wns [tcl::mathfunc::min {*}[lmap end $worst {get_property $end slack}]]
        set failing [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
            -group_path_count 100000000 -endpoint_path_count 1]
        set tns 0.0
        set count 0
        foreach end $failing {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr count
            }
        }
        report_progress [format "%s %s WNS %+.1f ps, TNS %.1f ps, %d failing endpoints" \
            $corner $check $wns $tns $count]
        dict set results $check $corner $wns
        if {$wns < 0} {
            lappend misses [format "%s %s %+.1f ps (TNS %.1f ps)" $corner $check $wns $tns]
        }
    }
}

# Give the verdict
if {[llength $misses]} {
    fail "$design $mode, [join $misses {, }]"
}
set figures [format "%s %s, setup WNS %+.1f ps (slow), hold WNS %+.1f ps (fast)" $design $mode \
    [dict get $results setup slow] [dict get $results hold fast]]
if {[llength $unextracted]} {
    fail "$figures, but without the parasitics of [join $unextracted {, }]"
}
puts "PASS $check_name: $figures, no failing endpoint at slow or fast"
