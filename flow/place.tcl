# Placement

source flow/setup.tcl
load_stage scan
set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -]

# Place cells
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Buffer ports
# Every port that switches gets its own buffer, as sign-off asks.
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L

# Keep port buffers in their strips
# A buffer left outside its strip sends its bit across the SRAM column to
# the register and back, which the lane's update bus can't afford.
dict for {side count} [join_strips] {
    puts "flow: $count port buffers in the $side strip"
}

# Repair slew, load and fanout
# scan_en reaches every scan flop, so its tree comes from this step.
repair_design
puts "flow: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after repair"

# Repair setup
# Clocks are still ideal, so only setup is repaired here and hold waits for
# the clock tree.
repair_timing -setup
join_strips

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Check constraints
check_setup -verbose > $build/place.check_setup.rpt
set report [open $build/place.check_setup.rpt]
set faults [llength [lsearch -all [split [read $report] \n] Warning*]]
close $report
puts "flow: $faults constraint warnings"

# Check macros and supplies
set failures 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "flow: illegal macro [$inst getName]"
            incr failures
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "flow: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr failures
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_verilog $build/place.v
save_stage place

# Report timing at SS
# The flow leaves scan_en free, so the functional figures come from a
# second look with it held low.
proc report_mode {name} {
    report_checks -path_delay max -group_path_count 10 -digits 1 > $::build/place.$name.paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 >> $::build/place.$name.paths.rpt
    puts [format "flow: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
report_mode layout
set_case_analysis 0 [get_ports scan_en]
report_mode func
report_design_area
report_cell_usage

if {$faults || $failures} {
    error "place: $faults constraint warnings, $failures macro or supply faults"
}
