# Scan insertion

source flow/setup.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Name the scan twin of a plain flop
proc scan_master {master} {
    if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavour]} {
        return [$::db findMaster SDF${edge}${size}_$flavour]
    }
    return NULL
}

# Tell whether an instance is left out of the chains
proc excluded {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $::scan_exclude {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Swap plain flops for scan flops
# The scan flop has two more pins, so the old cell gives way to a new one
# of the same name on the same nets.
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [scan_master [$inst getMaster]]
    if {$master eq "NULL" || [excluded $inst]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    lappend flops $scan
}
global_connect
puts "flow: [llength $flops] flops swapped for scan flops"

# Place roughly for stitching
global_placement -density $place_density -skip_io

# Add the spare cells
source flow/spares.tcl

# Trace a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# Sort flops by clock
set domains [dict create]
foreach flop $flops {
    dict lappend domains [clock_port [$flop findITerm CLK]] $flop
}

# Hang a scan output port on the last flop of a chain
# The RTL ties scan_out low, so its old driver is removed with it.
proc drive_port {port net} {
    set old [$port getNet]
    $port disconnect
    $port connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        set next NULL
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
        set old $next
    }
}

# Give an unread input port a net
proc port_net {port} {
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $::block [$port getName]]
    }
    return [$port getNet]
}

# Stitch chains by location
# Each domain's flops are cut into vertical stripes of equal count, one a
# chain, and each stripe is walked in a serpentine of 5 um rows. ASAP7 scan
# flops have only QN, so every stage inverts the shifted data.
set report [open $build/scan_chains.txt w]
foreach {clock bits} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "scan: no flops on clock $clock"
    }
    set members [dict get $domains $clock]
    set by_x [lsort -real -index 1 [lmap flop $members {list $flop [lindex [$flop getLocation] 0]}]]
    set count [llength $bits]
    set per_chain [expr {int(ceil(double([llength $by_x]) / $count))}]
    foreach bit $bits index [lsearch -all $bits *] {
        set stripe [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set keyed {}
        foreach entry $stripe {
            set flop [lindex $entry 0]
            lassign [$flop getLocation] x y
            set row [expr {int($y / 5000)}]
            lappend keyed [list $flop $row [expr {$row % 2 ? -$x : $x}]]
        }
        set chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
        set previous [port_net [$block findBTerm "scan_in\[$bit\]"]]
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        drive_port [$block findBTerm "scan_out\[$bit\]"] $previous
        puts $report "chain $bit $clock [llength $chain] [lmap flop $chain {$flop getName}]"
        puts "flow: chain $bit on $clock with [llength $chain] flops"
    }
    dict unset domains $clock
}
close $report

# Keep the order stitched here
# A level that stitches its chains again in the tree stage writes
# scan_chains.txt anew there. That stage and the checks of the placed
# layout read this copy.
file copy -force $build/scan_chains.txt $build/scan_chains.placed.txt

dict for {clock members} $domains {
    error "scan: [llength $members] flops on clock '$clock' belong to no chain"
}

save_stage scan
