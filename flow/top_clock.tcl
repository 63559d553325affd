# Partition clocks of the top

# Give a partition's inner clock latency at one corner, in ps
# The view's max_clock_tree_path arc on the clock pin is read at the slew
# that the pin sees.
proc inner_latency {master corner slew} {
    set lib [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) "*/${master}_$corner.lib"]
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"clk\")" $text]
    set arc [string first "timing_type : max_clock_tree_path;" $text $start]
    if {$start < 0 || $arc < 0} {
        error "no clock tree path on the clock pin of $master in $lib"
    }
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Report each partition's registers against the top's own
# A partition's registers are clocked at the arrival on its clock pin plus
# its inner latency, which the port budgets of both levels take as the
# mean arrival of the whole clock.
proc report_partition_clocks {name} {
    set block [ord::get_db_block]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set mean [::clock_arrival::mean [register_arrivals $corner]]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/clk]
            set arrival [clock_arrival $pin $corner]
            set slew [expr {[get_property $pin slew_max] * 1.0}]
            set inner [inner_latency [[$inst getMaster] getName] $corner $slew]
            puts [format "flow: %s %s %s clock pin at %.1f ps, registers at %.1f ps, %+.1f ps of the top's mean %.1f" \
                $name $corner [$inst getName] $arrival [expr {$arrival + $inner}] \
                [expr {$arrival + $inner - $mean}] $mean]
        }
    }
}

# Give a partition instance's register arrival at one corner, in ps
# The arrival at its clock pin plus the view's inner latency at that pin.
proc partition_registers {inst corner} {
    set pin [get_pins [$inst getName]/clk]
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    expr {[clock_arrival $pin $corner] + [inner_latency [[$inst getMaster] getName] $corner $slew]}
}

# Hold the clock tree where it stands
# Setup repair moves cells towards shorter wires, clock buffers and gates
# among them, which moves the clock arrivals that the tree stage set. With
# keep_clock_tree set, every cell that drives a clock net is locked during
# the repair and placed again after it.
proc lock_clock_tree {locked} {
    if {![info exists ::keep_clock_tree] || !$::keep_clock_tree} {
        return
    }
    lassign [expr {$locked ? {PLACED LOCKED} : {LOCKED PLACED}}] from to
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq $from} {
                $inst setPlacementStatus $to
                incr count
            }
        }
    }
    puts "flow: $count clock tree cells [expr {$locked ? {locked} : {released}}]"
}

# Hold the partitions' port budgets in the layout's repair
# The top's own checks see the slack left in a partition's timing model,
# not the time that the partition allows outside it, so a partition that
# leaves its registers early, or captures late, gives the top slack that
# its budget does not. With partition_budget set, every input and output
# pin of each partition gets a path delay limit that allows that many ps
# from or to the partition's registers, as sign-off's port budgets count
# them (see make budgets), at the slow corner where they are judged:
#   input:  from every start, with clock latency, to the pin:
#           limit = partition registers + budget
#   output: from the pin, without clock latency, to each register that it
#           reaches: limit = budget - partition registers + capture arrival
# A pin wired to one of the top's ports (the scan pins) gets none: make
# budgets does not judge such paths, since the port's own budget holds
# them, and a limit there asked the repair for about 100 ps that it could
# not give (run release_25_short). The fast corner's delays are shorter,
# so a limit binds there only if it binds at the slow one. The limits must
# add to the pins' own paths, which stay timed, and a hook of the layout
# tool sets them (budget_limit.tcl in the top's hooks).
proc constrain_budgets {} {
    if {![info exists ::partition_budget]} {
        return
    }
    set hook [expr {[info exists ::env(PNR_HOOKS)] ? "$::env(PNR_HOOKS)/top/budget_limit.tcl" : ""}]
    if {$hook eq "" || ![file exists $hook]} {
        error "partition_budget needs a hook that sets a path delay limit beside a pin's own paths (top/budget_limit.tcl)"
    }
    source $hook
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set registers [partition_registers $inst slow]
        foreach pin [get_pins -filter "direction == input" $name/*] {
            if {[get_full_name $pin] eq "$name/clk"} {
                continue
            }
            set path [find_timing_paths -to $pin -scenes slow -path_delay max -group_path_count 1]
            if {[llength $path] && [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
                continue
            }
            budget_limit [expr {$::partition_budget + $registers}] {} $pin 1
            incr count
        }
        foreach pin [get_pins -filter "direction == output" $name/*] {
            foreach path [find_timing_paths -through $pin -scenes slow -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set end [get_property $path endpoint]
                set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
                if {![llength $clock_pin]} {
                    continue
                }
                set limit [expr {$::partition_budget - $registers + [clock_arrival $clock_pin slow]}]
                budget_limit $limit $pin $end 0
                incr count
            }
        }
    }
    puts "flow: $count path delay limits hold the partitions' port budgets"
}
