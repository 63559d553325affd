# Error limit ECO on the routed training partition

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

# Clear the rows and open the routing for changes
remove_fillers
global_route -start_incremental
set before [net_pins]

# Add a cell whose output Y drives a new net
set new_cells {}
proc add_gate {cell args} {
    set name eco_[llength $::new_cells]
    set master [$::db findMaster ${cell}_$::eco_flavour]
    if {$master eq "NULL"} {
        error "eco: no cell ${cell}_$::eco_flavour"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block ${name}_y]
    [$inst findITerm Y] connect $output
    lappend ::new_cells $inst
    return $output
}

# AND of true signals, in gates of up to five inputs
proc all_true {nets} {
    while {[llength $nets] > 1} {
        set next {}
        for {set i 0} {$i < [llength $nets]} {incr i 5} {
            set group [lrange $nets $i [expr {$i + 4}]]
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set gate [lindex {- - AND2x2 AND3x1 AND4x1 AND5x1} [llength $group]]
            lappend next [add_gate $gate {*}[concat {*}[lmap pin {A B C D E} net $group {
                if {$net eq ""} break
                list $pin $net
            }]]]
        }
        set nets $next
    }
    return [lindex $nets 0]
}

# True signals that are high when every input is low
proc all_false {nets} {
    set terms {}
    for {set i 0} {$i < [llength $nets]} {incr i 3} {
        set group [lrange $nets $i [expr {$i + 2}]]
        switch [llength $group] {
            1 { lappend terms [add_gate INVx1 A [lindex $group 0]] }
            2 { lappend terms [add_gate NOR2x1 A [lindex $group 0] B [lindex $group 1]] }
            3 { lappend terms [add_gate NOR3x1 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]] }
        }
    }
    return $terms
}

# Add the limit register
# Its name and the suffix that synthesis gives a register with a reset
# value and an enable are taken from the patched netlist.
set file [open $build/synth.v]
set netlist [read $file]
close $file
set limit_flops {}
set limit_low {}
for {set bit 0} {$bit < $eco_limit_bits} {incr bit} {
    set pattern "[string map {. \\.} $eco_limit_register]\\\[$bit\\\](\\\$_\[A-Za-z0-9_\]+)"
    if {![regexp $pattern $netlist -> suffix]} {
        error "eco: no register $eco_limit_register\[$bit\] in $build/synth.v"
    }
    set flop [odb::dbInst_create $block [$db findMaster $eco_flop] "$eco_limit_register\\\[$bit\\\]$suffix"]
    set output [odb::dbNet_create $block "eco_limit_n\\\[$bit\\\]"]
    [$flop findITerm QN] connect $output
    lappend limit_flops $flop
    lappend limit_low $output
    lappend new_cells $flop
}
puts "flow: added [llength $limit_flops] flops $eco_flop of $eco_limit_register"

# Decode the register's word
# request_address holds bits 11 to 2 of the byte address.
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
set hit [all_true [concat [all_false $address_ones] $address_zeros]]
set hit_low [add_gate INVx1 A $hit]
set hit_write [add_gate NOR2x1 A $hit_low B $write_low]
set hit_write_low [add_gate OR2x2 A $hit_low B $write_low]
set hit_read_low [add_gate NAND2x1 A $hit B $write_low]

# Load the register
# Reset sets every bit, and a write takes the low request data bits.
set reset_low [inverted reset]
foreach flop $limit_flops limit $limit_low bit [lsearch -all $limit_flops *] {
    set data_low [inverted "u_regs.request_data\[$bit\]"]
    set kept_low [add_gate AO22x1 A1 $hit_write A2 $data_low B1 $hit_write_low B2 $limit]
    [$flop findITerm D] connect [add_gate NAND2x1 A $reset_low B $kept_low]
}

# Answer the word
# Revision 1 refuses it, so its read data are zero and its error bit set.
set error_flop [register u_regs.cfg_err]
set old [data_net u_regs.cfg_err]
[$error_flop findITerm D] disconnect
[$error_flop findITerm D] connect [add_gate AND2x2 A $old B $hit_low]
foreach limit $limit_low bit [lsearch -all $limit_low *] {
    set name "u_regs.cfg_rdata\[$bit\]"
    set old [data_net $name]
    set value [add_gate NOR2x1 A $hit_read_low B $limit]
    [[register $name] findITerm D] disconnect
    [[register $name] findITerm D] connect [add_gate OR2x2 A $old B $value]
}

# Select the slot's lane
# The lane is slot_count plus slot_group. A lane's select is high only if
# its sample is valid, so no select is high when the slot's sample is not.
set count0 [inverted "slot_count\[0\]"]
set count1 [inverted "slot_count\[1\]"]
set group0 [inverted "slot_group\[0\]"]
set group1 [inverted "slot_group\[1\]"]
set lane0 [add_gate XOR2x2 A $count0 B $group0]
set lane0_low [add_gate XNOR2x2 A $count0 B $group0]
set carry [add_gate NOR2x2 A $count0 B $group0]
set sum1 [add_gate XOR2x1 A $count1 B $group1]
set lane1 [add_gate XOR2x2 A $sum1 B $carry]
set lane1_low [add_gate XNOR2x2 A $sum1 B $carry]

# Give each component its own selects
# A select then drives the ten bits of one component, not forty.
proc lane_selects {} {
    set selects {}
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend selects [add_gate NOR3x2 A [inverted "sample_valid\[$lane\]"] \
            B [expr {$lane & 2 ? $::lane1_low : $::lane1}] C [expr {$lane & 1 ? $::lane0_low : $::lane0}]]
    }
    return $selects
}

# Compare each error component with the limit
# The lanes' error bits arrive inverted and stay so through the select, so
# with no lane selected the component reads as -1, which never exceeds. For
# a component e, a = e[8:4] ^ e[9] and carry = e[9] && e[3:0] == 0 give the
# magnitude's high bits as a + carry, which exceed the limit L when the
# carry out of a + ~L + carry is set, for L up to 31.
set over {}
for {set component 0} {$component < 4} {incr component} {
    lassign [lane_selects] select0 select1 select2 select3
    set bits {}
    for {set bit 0} {$bit < 10} {incr bit} {
        set lanes [lmap lane {0 1 2 3} {inverted "sample_error\[[expr {40 * $lane + 10 * $component + $bit}]\]"}]
        set first [add_gate AO222x2 A1 $select0 A2 [lindex $lanes 0] B1 $select1 B2 [lindex $lanes 1] \
            C1 $select2 C2 [lindex $lanes 2]]
        lappend bits [add_gate AO21x1 A1 $select3 A2 [lindex $lanes 3] B $first]
        if {$bit == 9} {
            set sign [add_gate AOI21x1 A1 $select3 A2 [lindex $lanes 3] B $first]
        }
    }
    set carry [add_gate AND5x1 A $sign B [lindex $bits 0] C [lindex $bits 1] D [lindex $bits 2] E [lindex $bits 3]]
    for {set bit 0} {$bit < 5} {incr bit} {
        set high [add_gate XOR2x1 A [lindex $bits [expr {$bit + 4}]] B [lindex $bits 9]]
        set carry [add_gate MAJx2 A $high B [lindex $limit_low $bit] C $carry]
    }
    lappend over $carry
}
set any_over [add_gate OR4x1 A [lindex $over 0] B [lindex $over 1] C [lindex $over 2] D [lindex $over 3]]

# Discard the sample
# The slot's sample is taken when the accept register is free, no sweep or
# host request stands and training is enabled. The accept register is free
# when it is empty or issues, and s1_valid's input is the issue while reset
# is low. With sweep_loading set a sweep word is taken instead, so the
# discard leaves it alone.
set enable [add_gate INVx1 A [inverted u_regs.train_enable]]
set open [all_true [list [inverted sweep_pending] [inverted sweep_hold] [inverted u_regs.host_pending] \
    [inverted sweep_loading] $enable [lindex $limit_low 5]]]
set free [add_gate OR2x2 A [inverted accept_valid] B [data_net s1_valid]]
set keep [add_gate NAND3x1 A $any_over B $open C $free]
set accept [register accept_valid]
set old [data_net accept_valid]
[$accept findITerm D] disconnect
[$accept findITerm D] connect [add_gate AND2x2 A $old B $keep]
global_connect
puts "flow: eco adds [llength $new_cells] cells"

# Place each new cell at the mean of the cells that it connects to
proc place_near {cells passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell ne $inst && [$cell isPlaced]} {
                        lassign [$cell getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}

# Legalize the new cells only
# Every other cell is locked, so that only new cells move.
proc legalize_new {} {
    set unchanged {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::new_cells} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
}
place_near $new_cells 8
legalize_new

# Hang the new flops on the nearest register's clock leaf
# The window's registers run on the free clock, and the nearest of them
# gives its clock leaf net and its scan enable. No clock buffer is added.
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
set window [lmap name [dict keys $registers u_regs.*] {register $name}]
foreach flop $limit_flops {
    set neighbour [nearest $flop $window]
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    puts "flow: [$flop getName] on clock net [[[$neighbour findITerm CLK] getNet] getName]"
}

# Stitch the new flops into the nearest chain
# They go in ahead of the window's chain flop nearest to the first of them,
# which then takes its scan data from the last of them. A flop on the same
# clock leaves keeps the hold of the new links.
set file [open $eco_start_chains]
set chains [split [string trim [read $file]] \n]
close $file
set chain_flops {}
foreach line $chains {
    foreach name [lrange $line 4 end] {
        lappend chain_flops [$block findInst $name]
    }
}
set follower [nearest [lindex $limit_flops 0] [lmap flop $chain_flops {
    if {$flop ni $window} continue
    set flop
}]]
set scan_data [[$follower findITerm SI] getNet]
[$follower findITerm SI] disconnect
foreach flop $limit_flops {
    [$flop findITerm SI] connect $scan_data
    set scan_data [[$flop findITerm QN] getNet]
}
[$follower findITerm SI] connect $scan_data
set file [open $build/scan_chains.txt w]
foreach line $chains {
    lassign $line - bit clock
    set names [lrange $line 4 end]
    set at [lsearch -exact $names [$follower getName]]
    if {$at >= 0} {
        set names [linsert $names $at {*}[lmap flop $limit_flops {$flop getName}]]
        puts "flow: chain $bit takes the new flops ahead of [$follower getName], [llength $names] flops"
    }
    puts $file "chain $bit $clock [llength $names] $names"
}
close $file

# Delay flop inputs on new paths that miss hold
# Hold is timed with scan_en free, which covers the shift paths too.
estimate_parasitics -placement
set delayed 0
set inputs [list $follower SI]
foreach flop $limit_flops {
    lappend inputs $flop D $flop SI
}
foreach {flop pin} $inputs {
    set iterm [$flop findITerm $pin]
    set slack [endpoint_slack [get_pins "[$flop getName]/$pin"] min fast]
    if {$slack >= $eco_hold_margin} {
        continue
    }
    set delay [odb::dbInst_create $block [$db findMaster [lindex $hold_cells 1]] eco_[llength $new_cells]]
    set net [$iterm getNet]
    $iterm disconnect
    [$delay findITerm A] connect $net
    set output [odb::dbNet_create $block eco_[llength $new_cells]_y]
    [$delay findITerm Y] connect $output
    $iterm connect $output
    $delay setLocation {*}[$flop getLocation]
    $delay setPlacementStatus PLACED
    lappend new_cells $delay
    incr delayed
    puts [format "flow: %s/%s hold %.1f ps, delay cell added" [$flop getName] $pin $slack]
}
if {$delayed} {
    global_connect
    legalize_new
}

# Size up new cells on paths short of the setup margin
# Placement estimates serve here, so that the sizes are settled before the
# changed nets are routed.
set_case_analysis 0 [get_ports scan_en]
foreach round {1 2 3} {
    set resized 0
    foreach inst $new_cells {
        set pin [get_pins -quiet "[$inst getName]/Y"]
        if {$pin eq "" || [get_property $pin slack_max] >= $eco_setup_margin} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)x(1|2)_(ASAP7_75t_.*)$} $master -> function size flavour]} {
            set bigger [$db findMaster ${function}x[expr {$size + 1}]_$flavour]
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                incr resized
            }
        }
    }
    if {!$resized} {
        break
    }
    puts "flow: round $round sizes up $resized new cells"
    legalize_new
    estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_en]

# Reroute the nets whose pins changed or moved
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
puts "flow: eco adds [llength $new_cells] cells and reroutes $changed nets"
global_route -end_incremental
estimate_parasitics -global_routing
report_accept eco.global
report_stage eco.global

# Route in detail
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1] \
    -output_drc $build/eco.drc.rpt -verbose 1
puts "flow: [router_violations $build/eco.drc.rpt] router violations"

# Save before extraction
save_stage eco
write_verilog $build/eco.v

# Extract and report
extract_stage eco
report_clock_tree eco
report_stage eco
report_accept eco.after
