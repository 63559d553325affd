# Fall of aresetn to the AXI response valids
# axi_bvalid and axi_rvalid must be low at the first aclk edge at which
# aresetn is low, so aresetn masks both in front of the ports. The path
# starts at aresetn's input delay (40% of the aclk period) and must reach
# each output within its output delay of the next edge. Sign-off times it
# among all the top's paths; this check finds it by name at SS and FF, so
# that a netlist in which aresetn no longer reaches the outputs fails, and
# gives its slack. Clear pins stay untimed, so the path can't run through
# the synchronizer's clear.

set check_name reset-valids
source scripts/read_final.tcl

set outputs {axi_bvalid axi_rvalid}
set worst {}
foreach corner $corners {
    foreach output $outputs {
        foreach delay {max min} {
            set paths [find_timing_paths -from [get_ports aresetn] -to [get_ports $output] -scenes $corner \
                -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                fail "no $delay path from aresetn to $output at the $corner corner"
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$slack eq "" || ![string is double -strict $slack]} {
                fail "no slack on the $delay path from aresetn to $output at the $corner corner"
            }
            with_output_to_variable text [list report_checks -from [get_ports aresetn] \
                -to [get_ports $output] -scenes $corner -path_delay $delay -digits 1]
            report_progress [format "%s %s aresetn to %s: slack %+.1f ps" $corner $delay $output $slack]
            if {$slack < 0} {
                puts $text
                fail [format "%s %s aresetn to %s misses by %.1f ps" $corner $delay $output [expr {-$slack}]]
            }
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $corner $delay $output]
            }
        }
    }
}
if {[llength $unextracted]} {
    fail "$design timed without the parasitics of [join $unextracted {, }]"
}
lassign $worst slack corner delay output
puts [format "PASS %s: aresetn reaches axi_bvalid and axi_rvalid within their budgets, worst %+.1f ps (%s %s to %s)" \
    $check_name $slack $corner $delay $output]
