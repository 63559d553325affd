# Error limit ECO on the spare cells of the routed training partition

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_db $eco_start
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]

# Index the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]
            && [regexp {^([^$]+)\$_} [string map {\\ {}} [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start database"
    }
    return [dict get $::registers $name]
}

# Scan flops have QN only, so every register is read inverted
proc inverted {name} {
    return [[[register $name] findITerm QN] getNet]
}

proc data_net {name} {
    return [[[register $name] findITerm D] getNet]
}

# Report the accept register's slack at both corners
# Setup is timed with scan_en held low, as in the functional mode.
proc endpoint_slack {pin kind scene} {
    with_output_to_variable text {report_checks -to $pin -path_delay $kind -scene $scene -format end -digits 1}
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "eco: no $kind path to [get_full_name $pin] at $scene"
    }
    return $slack
}

proc report_accept {label} {
    set pin [get_pins "[[register accept_valid] getName]/D"]
    set_case_analysis 0 [get_ports scan_en]
    set setup [lmap scene {slow fast} {endpoint_slack $pin max $scene}]
    unset_case_analysis [get_ports scan_en]
    set hold [lmap scene {slow fast} {endpoint_slack $pin min $scene}]
    puts [format "flow: %s accept_valid setup %.1f ps at SS, %.1f ps at FF, hold %.1f ps at SS, %.1f ps at FF" \
        $label {*}$setup {*}$hold]
}

# Time the start database
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $eco_start_parasitics
}
report_accept eco.before

# Note each net's pins and where their cells stand
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Open the routing for changes
# Fill and every cell stay where they stand. Only the wiring changes.
global_route -start_incremental
set before [net_pins]

# Index the free spares by function
# A spare is free while every input sits on its cluster's tie net.
proc function {master} {
    if {![regexp {^(.+?)x(p?[0-9]+)(p[0-9]+)?f?_ASAP7} [$master getName] -> name]} {
        error "eco: no function in the name of [$master getName]"
    }
    return $name
}

set spares {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+_[0-9]+$} [$inst getName]]} {
        continue
    }
    incr spare_count
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && ![string match spare_*_low [[$iterm getNet] getName]]
                && !([[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D")} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares [function [$inst getMaster]] $inst
        dict lappend spares [regsub {_ASAP7.*} [[$inst getMaster] getName] {}] $inst
    }
}
puts "flow: $spare_count spares, [llength [lsort -unique [concat {*}[dict values $spares]]]] free"

# Take the free spare of a function nearest a point
# While rows are given, a spare comes from clusters in those grid rows if
# any of its function is left there.
set used {}
set rows {}
proc take_spare {name x y} {
    if {![dict exists $::spares $name] || [llength [dict get $::spares $name]] == 0} {
        error "eco: no free spare $name left"
    }
    set candidates [dict get $::spares $name]
    if {[llength $::rows]} {
        set inside [lmap inst $candidates {
            if {[lindex [split [$inst getName] _] 1] ni $::rows} continue
            set inst
        }]
        if {[llength $inside]} {
            set candidates $inside
        }
    }
    set best ""
    foreach inst $candidates {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    foreach key [list [function [$best getMaster]] [regsub {_ASAP7.*} [[$best getMaster] getName] {}]] {
        dict set ::spares $key [lsearch -all -inline -exact -not [dict get $::spares $key] $best]
    }
    lappend ::used $best
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
    }
    return $best
}

# Mean place of the cells on some nets
proc centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [[$bterm getBBox] xMin] x
            lappend xs [[$bterm getBBox] xMin]
            lappend ys [[$bterm getBBox] yMin]
        }
    }
    if {![llength $xs]} {
        return [list [expr {[[$::block getCoreArea] xMin]}] [[$::block getCoreArea] yMin]]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Use a spare gate whose output Y drives a new net
# The gate is the free one nearest its inputs' drivers, or the place given.
set place ""
proc add_gate {name args} {
    set nets [lmap {pin net} $args {set net}]
    if {$::place ne ""} {
        lassign $::place x y
    } else {
        lassign [centre $nets] x y
    }
    set inst [take_spare $name $x $y]
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] left open"
        }
    }
    set output [odb::dbNet_create $::block eco_[llength $::used]_y]
    [$inst getFirstOutput] connect $output
    return $output
}

# Use the limit register's flops
# The free spare flops nearest the register window already hang on its
# clock leaves and chains. Each takes the register's bit as its data, and
# its chain net serves as the register's inverted output. The proof of the
# ECO netlist reads them under the register's names, which the map gives.
set file [open $build/synth.v]
set netlist [read $file]
close $file
set window [lmap name [dict keys $registers u_regs.*] {register $name}]
lassign [centre [lmap flop $window {[$flop findITerm QN] getNet}]] window_x window_y
set limit_flops {}
set limit_low {}
set map [open $build/eco_registers.txt w]
for {set bit 0} {$bit < $eco_limit_bits} {incr bit} {
    set pattern "[string map {. \\.} $eco_limit_register]\\\[$bit\\\](\\\$_\[A-Za-z0-9_\]+)"
    if {![regexp $pattern $netlist -> suffix]} {
        error "eco: no register $eco_limit_register\[$bit\] in $build/synth.v"
    }
    set flop [take_spare SDFH $window_x $window_y]
    puts $map "[$flop getName] $eco_limit_register\\\[$bit\\\]$suffix"
    lappend limit_flops $flop
    lappend limit_low [[$flop findITerm QN] getNet]
}
close $map
puts "flow: limit register on spare flops [join [lmap flop $limit_flops {$flop getName}] {, }]"

# Decode the register's word
# request_address holds bits 11 to 2 of the byte address. The bits that
# must be 1 come inverted and go through NOR gates, and the NAND gates of
# all true terms then meet in one NOR3.
set request_low [inverted u_regs.request]
set write_low [inverted u_regs.request_write]
set address_ones [list $request_low]
set address_zeros {}
for {set bit 2} {$bit < 12} {incr bit} {
    if {($eco_limit_offset >> $bit) & 1} {
        lappend address_ones [inverted "u_regs.request_address\[$bit\]"]
    } else {
        lappend address_zeros [inverted "u_regs.request_address\[$bit\]"]
    }
}
set terms $address_zeros
for {set i 0} {$i < [llength $address_ones]} {incr i 3} {
    set group [lrange $address_ones $i [expr {$i + 2}]]
    switch [llength $group] {
        1 { lappend terms [add_gate INV A [lindex $group 0]] }
        2 { lappend terms [add_gate NOR2 A [lindex $group 0] B [lindex $group 1]] }
        3 { lappend terms [add_gate NOR3 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]] }
    }
}
if {[llength $terms] > 9} {
    error "eco: [llength $terms] address terms, at most 9"
}
set misses {}
for {set i 0} {$i < [llength $terms]} {incr i 3} {
    set group [lrange $terms $i [expr {$i + 2}]]
    switch [llength $group] {
        1 { lappend misses [add_gate INV A [lindex $group 0]] }
        2 { lappend misses [add_gate NAND2 A [lindex $group 0] B [lindex $group 1]] }
        3 { lappend misses [add_gate NAND3 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]] }
    }
}
set hit [add_gate NOR3 A [lindex $misses 0] B [lindex $misses 1] C [lindex $misses 2]]
set hit_low [add_gate INV A $hit]
set hit_write [add_gate NOR2 A $hit_low B $write_low]
set hit_write_low [add_gate OR2 A $hit_low B $write_low]
set hit_read_low [add_gate NAND2 A $hit B $write_low]

# Load the register
# Reset sets every bit, and a write takes the low request data bits.
set reset_low [inverted reset]

# Take the reset from a buffered copy
# The reset register's own output also starts the register window's longest
# read paths. At the faster grade the six NAND gates below and their wire on
# that net cost 43 ps on its path to u_regs.table_read[51], which had 42 ps
# in hand in revision 1. The settings may then have the gates take the reset
# from the buffer on that net whose output has the most setup slack, which
# loads only paths with slack to give.
if {[info exists eco_reset_buffered] && $eco_reset_buffered} {
    set copy ""
    foreach iterm [$reset_low getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        # The property is in the constraints' unit, ps
        set slack [get_property [get_pins "[$inst getName]/Y"] slack_max]
        if {$copy eq "" || $slack > $copy_slack} {
            set copy $inst
            set copy_slack $slack
        }
    }
    if {$copy eq ""} {
        error "eco: no buffer on the reset register's output"
    }
    set reset_low [[$copy findITerm Y] getNet]
    puts [format "flow: reset taken from %s (%s), setup slack %.1f ps at its output" \
        [$copy getName] [[$copy getMaster] getName] $copy_slack]
}
foreach flop $limit_flops limit $limit_low bit [lsearch -all $limit_flops *] {
    set data_low [inverted "u_regs.request_data\[$bit\]"]
    set kept_low [add_gate AO22 A1 $hit_write A2 $data_low B1 $hit_write_low B2 $limit]
    set data [add_gate NAND2 A $reset_low B $kept_low]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $data
}

# Answer the word
# Revision 1 refuses it, so its read data are zero and its error bit set.
# Where a read data bit comes from an inverter that drives nothing else,
# the settings may have the new term bypass it: old | value is then the
# NAND of the inverter's input and hit_read_low | limit, which saves the
# inverter and the OR gate on the read path.
proc inverter_input {net} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || $loads != 1 || ![string match INV* [[$driver getMaster] getName]]} {
        return ""
    }
    return [[$driver findITerm A] getNet]
}
if {![info exists eco_readback_bypass]} {
    set eco_readback_bypass 0
}
set error_flop [register u_regs.cfg_err]
set old [data_net u_regs.cfg_err]
set new [add_gate AND2 A $old B $hit_low]
[$error_flop findITerm D] disconnect
[$error_flop findITerm D] connect $new
foreach limit $limit_low bit [lsearch -all $limit_low *] {
    set name "u_regs.cfg_rdata\[$bit\]"
    set old [data_net $name]
    set ahead [inverter_input $old]
    if {$eco_readback_bypass && $ahead ne ""} {
        set value_low [add_gate OR2 A $hit_read_low B $limit]
        set place [[register $name] getLocation]
        set new [add_gate NAND2 A $ahead B $value_low]
        set place ""
    } else {
        set value [add_gate NOR2 A $hit_read_low B $limit]
        set new [add_gate OR2 A $old B $value]
    }
    [[register $name] findITerm D] disconnect
    [[register $name] findITerm D] connect $new
}

# Buffer the slot registers
# They feed four copies of the lane decode through spare buffers beside them.
foreach name {count0 count1 group0 group1} register {slot_count[0] slot_count[1] slot_group[0] slot_group[1]} {
    set net [inverted $register]
    set place [[register $register] getLocation]
    set $name [add_gate BUFx4 A $net]
}
set place ""

# Buffer the limit for the compare
# The limit flops stand by the register window, and each bit reaches the
# four compares and the discard through a spare buffer near them.
set accept [register accept_valid]
lassign [$accept getLocation] accept_x accept_y
set place [list $accept_x $accept_y]
set limit_compare [lmap net $limit_low {add_gate BUFx4 A $net}]
set place ""

# Decode the slot's lane
# The lane is slot_count plus slot_group. Each component gets its own copy
# of the decode, built near its select, which keeps each decode net short.
proc lane_decode {} {
    set lane0 [add_gate XOR2 A $::count0 B $::group0]
    set lane0_low [add_gate XNOR2 A $::count0 B $::group0]
    set carry [add_gate NOR2 A $::count0 B $::group0]
    set sum1 [add_gate XOR2 A $::count1 B $::group1]
    set lane1 [add_gate XOR2 A $sum1 B $carry]
    set lane1_low [add_gate XNOR2 A $sum1 B $carry]
    return [list $lane0 $lane0_low $lane1 $lane1_low]
}

# Compare each error component with the limit
# Each component takes its gates from the clusters in its own quarter of
# the grid's rows, first level nearest their mean. Two levels of AO22 select the slot's
# lane by the lane number's bits, low bit first, since the high bit takes
# one more gate. No valid bit is needed, because the discard only acts on a
# sample that is taken, and a taken sample is valid. The lanes' error bits
# arrive inverted and stay so through the select. For a component e,
# a = e[8:4] ^ e[9] and carry = e[9] && e[3:0] == 0 give the magnitude's
# high bits as a + carry, which exceed the limit L when the carry out of
# a + ~L + carry is set, for L up to 31. The sign comes last into the
# carry, as the inverted bit that the select gives.
set grid_rows [expr {[tcl::mathfunc::max {*}[lmap inst [concat {*}[dict values $spares]] {
    lindex [split [$inst getName] _] 1
}]] + 1}]
set over {}
for {set component 0} {$component < 4} {incr component} {
    set rows {}
    for {set row [expr {$component * $grid_rows / 4}]} {$row < ($component + 1) * $grid_rows / 4} {incr row} {
        lappend rows $row
    }
    set members [lmap inst [dict get $spares AO22] {
        if {[lindex [split [$inst getName] _] 1] ni $rows} continue
        $inst getLocation
    }]
    set place [list [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / [llength $members]}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]]
    lassign [lane_decode] lane0 lane0_low lane1 lane1_low
    set pairs {}
    for {set bit 0} {$bit < 10} {incr bit} {
        set lanes [lmap lane {0 1 2 3} {inverted "sample_error\[[expr {40 * $lane + 10 * $component + $bit}]\]"}]
        set even [add_gate AO22 A1 $lane0_low A2 [lindex $lanes 0] B1 $lane0 B2 [lindex $lanes 1]]
        set odd [add_gate AO22 A1 $lane0_low A2 [lindex $lanes 2] B1 $lane0 B2 [lindex $lanes 3]]
        lappend pairs $even $odd
    }

    # Take the rest of the component's gates nearest their inputs
    set place ""
    set bits [lmap {even odd} $pairs {add_gate AO22 A1 $lane1_low A2 $even B1 $lane1 B2 $odd}]
    set low01 [add_gate NAND2 A [lindex $bits 0] B [lindex $bits 1]]
    set low23 [add_gate NAND2 A [lindex $bits 2] B [lindex $bits 3]]
    set carry [add_gate NOR3 A $low01 B $low23 C [lindex $bits 9]]
    for {set bit 0} {$bit < 5} {incr bit} {
        set high [add_gate XOR2 A [lindex $bits [expr {$bit + 4}]] B [lindex $bits 9]]
        set carry [add_gate MAJ A $high B [lindex $limit_compare $bit] C $carry]
    }
    lappend over $carry
}
set place ""
set rows {}

# Discard the sample
# The slot's sample is taken when the accept register is free, no sweep or
# host request stands and training is enabled. The accept register is free
# when it is empty or issues, and s1_valid's input is the issue while reset
# is low. With sweep_loading set a sweep word is taken instead, so the
# discard leaves it alone. The accept register keeps its input unless the
# window is open and some component is over, which the last gates take as
# none over, or not open.
set some_low [add_gate NOR2 A [lindex $over 0] B [lindex $over 1]]
set rest_low [add_gate NOR2 A [lindex $over 2] B [lindex $over 3]]
set quiet [add_gate AND3 A [inverted sweep_pending] B [inverted sweep_hold] C [inverted u_regs.host_pending]]
set closed [add_gate NAND3 A [inverted sweep_loading] B [lindex $limit_compare 5] C $quiet]
set open [add_gate NOR2 A $closed B [inverted u_regs.train_enable]]
set free [add_gate OR2 A [inverted accept_valid] B [data_net s1_valid]]
set shut [add_gate NAND2 A $open B $free]
set keep [add_gate AO21 A1 $some_low A2 $rest_low B $shut]
set old [data_net accept_valid]
set new [add_gate AND2 A $old B $keep]
[$accept findITerm D] disconnect
[$accept findITerm D] connect $new
puts "flow: eco uses [llength $used] spares"

# Delay flop inputs on new paths that miss hold
# A spare delay cell goes ahead of the input. Hold is timed with scan_en
# free, which covers the shift paths too.
estimate_parasitics -placement
set delayed 0
set changed_flops [concat $limit_flops [list $error_flop $accept] \
    [lmap bit [lsearch -all $limit_low *] {register "u_regs.cfg_rdata\[$bit\]"}]]
foreach flop $changed_flops {
    set slack [endpoint_slack [get_pins "[$flop getName]/D"] min fast]
    if {$slack >= $eco_hold_margin} {
        continue
    }
    set iterm [$flop findITerm D]
    set net [$iterm getNet]
    lassign [$flop getLocation] x y
    set place [list $x $y]
    set delayed_net [add_gate HB1 A $net]
    set place ""
    $iterm disconnect
    $iterm connect $delayed_net
    incr delayed
    puts [format "flow: %s/D hold %.1f ps, spare delay cell used" [$flop getName] $slack]
}

# Count the spares by function
set counts {}
foreach inst $used {
    dict incr counts [function [$inst getMaster]]
}
puts "flow: spares used [join [lmap {name count} [lsort -stride 2 $counts] {string cat $name " " $count}] {, }]"

# Reroute the nets whose pins changed
set after [net_pins]
set changed 0
dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "flow: eco rewires [llength $used] spares and reroutes $changed nets"
global_route -end_incremental
estimate_parasitics -global_routing
report_accept eco.global
report_stage eco.global

# Route in detail
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1] \
    -output_drc $build/eco.drc.rpt -verbose 1
set violations [router_violations $build/eco.drc.rpt]
puts "flow: $violations router violations"
if {$violations > 0} {
    error "eco: $violations router violations are left in $build/eco.drc.rpt"
}

# Save before extraction
# The chains are revision 1's, since the spare flops were already on them.
save_stage eco
write_verilog $build/eco.v
file copy -force $eco_start_chains $build/scan_chains.txt

# Extract and report
extract_stage eco
report_clock_tree eco
report_stage eco
report_accept eco.after

# Stop on a setup miss
# The ECO's own extraction is the one that the partition's views are
# written from, so a miss here reaches the top's timing.
set_case_analysis 0 [get_ports scan_en]
foreach scene [sta::scenes] {
    set wns [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    if {$wns < 0} {
        error [format "eco: setup misses by %.1f ps at %s after the ECO" [expr {-$wns}] [$scene name]]
    }
}
unset_case_analysis [get_ports scan_en]
