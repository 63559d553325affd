# Final netlists and parasitics of a level

# Stop with the check's verdict
proc fail {reason} {
    puts "FAIL $::check_name: $reason"
    exit 1
}

proc report_progress {text} {
    puts "$::check_name: $text"
}

set design $::env(TIMING_DESIGN)
set partitions $::env(TIMING_PARTITIONS)
set mode $::env(TIMING_MODE)
set corners {slow fast}
if {[info exists ::env(TIMING_CORNERS)]} {
    set corners $::env(TIMING_CORNERS)
}

# Name the netlist and parasitics of a level
# Sign-off writes them for each level it has run in full, the flow for each
# level that it has finished. TIMING_NETLIST_NAME and TIMING_SPEF_NAME name
# other files, and a SPEF of none leaves that level's wires out.
proc level_files {name} {
    switch $::env(TIMING_SOURCE) {
        signoff {
            set folder build/signoff/$name$::env(GRADE_SUFFIX)
            set files [dict create netlist $folder/layout/final.v \
                slow $folder/parasitics/SS.spef fast $folder/parasitics/FF.spef]
        }
        flow {
            set folder $::env(FLOW_ROOT)/$name
            set files [dict create netlist $folder/final.v \
                slow $folder/views/${name}_slow.spef fast $folder/views/${name}_fast.spef]
        }
        default {
            fail "TIMING_SOURCE is $::env(TIMING_SOURCE), not signoff or flow"
        }
    }
    if {[info exists ::env(TIMING_NETLIST_$name)]} {
        dict set files netlist $::env(TIMING_NETLIST_$name)
    }
    if {[info exists ::env(TIMING_SPEF_$name)]} {
        foreach corner $::corners {
            dict set files $corner $::env(TIMING_SPEF_$name)
        }
    }
    foreach corner $::corners {
        if {[info exists ::env(TIMING_SPEF_${name}_$corner)]} {
            dict set files $corner $::env(TIMING_SPEF_${name}_$corner)
        }
    }
    return $files
}

# Read the cells of each corner
# The SRAM has only a typical view, which serves both corners.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner $corner $lib
    }
}

# Read and link the netlists
foreach name [concat $design $partitions] {
    set netlist [dict get [level_files $name] netlist]
    if {![file exists $netlist]} {
        fail "no netlist of $name ($netlist)"
    }
    report_progress "netlist of $name from $netlist"
    read_verilog $netlist
}
link_design $design

# Read the parasitics of the level and of each partition instance
set unextracted {}
foreach name [concat $design $partitions] {
    if {$name eq $design} {
        set instances {{}}
    } else {
        set instances [lmap cell [get_cells -filter "ref_name == $name" *] {get_full_name $cell}]
        if {![llength $instances]} {
            fail "$design holds no instance of $name"
        }
    }
    foreach corner $corners {
        set spef [dict get [level_files $name] $corner]
        if {$spef eq "none"} {
            lappend unextracted $name
            continue
        }
        if {![file exists $spef]} {
            fail "no $corner parasitics of $name ($spef)"
        }
        foreach instance $instances {
            if {$instance eq ""} {
                read_spef -corner $corner $spef
            } else {
                read_spef -corner $corner -path $instance $spef
            }
        }
    }
    set where [expr {$name eq $design ? "" : " for [join $instances { }]"}]
    report_progress "parasitics of $name$where [expr {$name in $unextracted ? "left out" : "read"}]"
}
set unextracted [lsort -unique $unextracted]

# Check that every net with loads has parasitics
# A driver without loads has no wire, and an instance path that misses
# leaves every net of that instance without parasitics.
if {![llength $unextracted]} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set heading ""
    set missing {}
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count heading]} {
            report_progress "$count $heading drivers"
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $heading eq "unannotated"} {
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {$net ni {{} NULL} && [llength [get_pins -of_objects $net]] > 1} {
                lappend missing $pin
            }
        } elseif {[string trim $line] ne "" && $heading ne "partially unannotated"} {
            fail "unparsed line of the annotation report: $line"
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] drivers with loads have no parasitics, such as [lindex $missing 0]"
    }
}

# Read the constraints of the mode with the clock tree built
# TIMING_SDC names other constraints, for a check's own test.
set sdc constraints/$design$::env(GRADE_SUFFIX).$mode.sdc
if {[info exists ::env(TIMING_SDC)]} {
    set sdc $::env(TIMING_SDC)
}
if {![file exists $sdc]} {
    fail "no constraints $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_progress "$design in mode $mode, clocks [lmap clock [all_clocks] {get_name $clock}], corners $corners"
