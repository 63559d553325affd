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
