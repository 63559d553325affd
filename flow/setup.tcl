# Layout session setup

source $::env(CONFIG)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# Read timing views
# A stage that sets timing_corners before this file times each of them, with
# the SRAM's typical view in every one. Other stages time the slow corner.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
}

# Load a saved stage with its constraints and wire values
proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_sdc $::env(SDC_FILE)
    keep_reserve
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Keep setup slack in hand at registers that a later revision extends
# The settings give the setup uncertainty of their clock pins in ps. Only
# the layout's repair sees it; sign-off and the views keep the constraints.
proc keep_reserve {} {
    if {![info exists ::eco_reserve]} {
        return
    }
    foreach {pattern uncertainty} $::eco_reserve {
        set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == CLK"]
        if {![llength $pins]} {
            error "no register clock pin matches $pattern"
        }
        set_clock_uncertainty -setup $uncertainty $pins
    }
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    puts "flow: saved $stage"
}

# Group macros into stacks
# A stack is a column of macros at one x position with less than a macro's
# height between neighbours. Each stack is listed from south to north.
proc macro_stacks {insts} {
    set columns [dict create]
    foreach inst $insts {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set stacks {}
    dict for {x members} $columns {
        set members [lsort -command {apply {{a b} {
            expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
        set stack {}
        foreach inst $members {
            set box [$inst getBBox]
            if {[llength $stack] && [$box yMin] - [[[lindex $stack end] getBBox] yMax] > [$box dy]} {
                lappend stacks $stack
                set stack {}
            }
            lappend stack $inst
        }
        lappend stacks $stack
    }
    return $stacks
}

# Report timing and limits at each corner of the session
# Setup is reported in the functional mode, with scan_en held low, and hold
# with scan_en free, which covers both modes.
proc report_stage {name} {
    set report $::build/$name.paths.rpt
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -group_path_count 10 -digits 1 > $report
    set setup {}
    foreach scene [sta::scenes] {
        dict set setup [$scene name] [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    }
    unset_case_analysis [get_ports scan_en]
    report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
    foreach scene [sta::scenes] {
        lassign [dict get $setup [$scene name]] wns tns
        puts [format "flow: %s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $name [$scene name] \
            $wns $tns [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    puts [format "flow: %s %d slew, %d capacitance, %d fanout violations" $name [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Give the midpoint of early and late clock arrival at a pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Give the clock arrival at each register, SRAMs left out, as the port
# budgets count it
proc register_arrivals {corner} {
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    set found {}
    dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
        if {[get_property [$pin instance] ref_name] ni $macros} {
            dict set found $pin $time
        }
    }
    return $found
}

# Report the clock tree at each corner
# The port budgets count from the mean arrival at the registers, so the
# spread around it is what the ports see. The SRAM clocks are planned ahead
# of it.
proc report_clock_tree {name} {
    report_clock_skew -digits 1 > $::build/$name.clock.rpt
    report_clock_latency -digits 1 >> $::build/$name.clock.rpt
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set pins [register_arrivals $corner]
        set times [dict values $pins]
        set mean [::clock_arrival::mean $pins]
        puts [format "flow: %s %s clock arrival mean %.1f ps, registers from %+.1f to %+.1f ps of it" $name $corner \
            $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
        foreach port {rclk wclk} {
            set offsets [lmap pin [get_pins */$port] {expr {[clock_arrival $pin $corner] - $mean}}]
            if {[llength $offsets]} {
                puts [format "flow: %s %s SRAM %s from %+.1f to %+.1f ps of the mean" $name $corner $port \
                    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
    }
    set slew 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts [format "flow: %s clock pin slew up to %.1f ps" $name $slew]
}

# Extract the routed layout and time every corner with it
# The extraction reaches the timer only through a SPEF file, read once for
# each corner.
proc extract_stage {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::build/$name.spef
    }
}

# Count the violations in a router report
proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Put the cells on each strip's port paths into its fence
# Placement buffers every port, and repair adds buffers and hold cells
# between a port and its register. The legalizer keeps cells that belong to
# no fence out of the strip, and one that lands beyond an SRAM column sends
# its bit across the column and back. Each chain of buffers, inverters and
# delay cells from a strip's port joins the strip, except cells that an ECO
# has locked. The count of cells that joined each strip is returned.
proc join_strips {} {
    set block [ord::get_db_block]
    set counts {}
    foreach {side patterns} $::register_strips {
        set group [$block findGroup strip_$side]
        dict set counts $side 0
        foreach bterm [$block getBTerms] {
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    set matched 1
                }
            }
            set net [$bterm getNet]
            if {!$matched || $net eq "NULL"} {
                continue
            }
            set output [expr {[$bterm getIoType] eq "OUTPUT"}]
            while {1} {
                set cells [lmap iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] != $output} continue
                    $iterm getInst
                }]
                if {[llength $cells] != 1} {
                    break
                }
                set cell [lindex $cells 0]
                if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    break
                }
                if {[$cell getGroup] eq "NULL" && [$cell getPlacementStatus] ne "LOCKED"} {
                    $group addInst $cell
                    dict incr counts $side
                }
                set net [[$cell findITerm [expr {$output ? "A" : "Y"}]] getNet]
            }
        }
    }
    return $counts
}

# Repair setup in the functional mode and hold in both
# Setup is repaired with scan_en held low, as in sign-off's functional
# mode, since the shift mode runs at 10 ns. Hold is repaired with scan_en
# free, which covers the shift paths too, and may use the kit's delay
# cells, which the platform bars from every other use.
proc repair_setup_hold {setup_margin hold_margin} {
    set_case_analysis 0 [get_ports scan_en]
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/setup_repair.tcl]} {
        source $::env(PNR_HOOKS)/setup_repair.tcl
    } else {
        repair_timing -setup -setup_margin $setup_margin
    }
    unset_case_analysis [get_ports scan_en]
    unset_dont_use $::hold_cells
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/hold_repair.tcl]} {
        source $::env(PNR_HOOKS)/hold_repair.tcl
    } else {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }
    set_dont_use $::hold_cells
    dict for {side count} [join_strips] {
        puts "flow: $count repair cells joined the $side strip"
    }
}
