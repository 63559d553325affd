# Floorplan of the top

source flow/setup.tcl

# Read netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Measure the columns
set columns {}
foreach column $partition_columns {
    set width 0.0
    set members {}
    foreach {name orient} $column {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "floorplan: $name is no partition block"
        }
        set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
        lappend members [list $inst $orient]
    }
    lappend columns [list $members $width]
}

# Place the columns on the M5 tracks
# A partition's M5 pins stand on its own track grid (offset 0.012 um, pitch
# 0.048 um). One mirrored about the vertical axis (MY, R180) needs an x
# position that puts them back on the top's grid, which is half a pitch off
# that of an unmirrored one. Partitions that are aligned by their pins wait
# for the next step, the others stack from the south strip.
set track_offset 0.012
set track_pitch 0.048
set row_grid 2.16
set bottom [expr {$core_margin + $strip_south}]
set x [expr {$core_margin + [lindex $column_gaps 0]}]
set placements {}
set aligned {}
foreach column $columns gap [lrange $column_gaps 1 end] {
    lassign $column members width
    set mirrored [lsort -unique [lmap member $members {expr {[lindex $member 1] in {MY R180}}}]]
    if {[llength $mirrored] > 1} {
        error "floorplan: a column mixes partitions mirrored about the vertical axis with others"
    }
    set residue 0.0
    if {$mirrored} {
        set residue [expr {fmod(2 * $track_offset - $width + 100 * $track_pitch, $track_pitch)}]
    }
    set column_x [expr {[snap_up [expr {$x - $residue}] $track_pitch] + $residue}]
    set y $bottom
    foreach member $members {
        lassign $member inst orient
        if {[dict exists $partition_alignment [$inst getName]]} {
            lappend aligned [list $inst $orient $column_x]
            continue
        }
        set column_y [snap_up $y $row_grid]
        lappend placements [list $inst $orient $column_x $column_y]
        set y [expr {$column_y + [microns [[$inst getMaster] getHeight]] + $row_gap}]
    }
    set x [expr {$column_x + $width + $gap}]
}

# Give the height of a pin's centre over the partition's south edge
proc pin_height {master name orient} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "floorplan: [$master getName] has no pin $name"
    }
    set box [$mterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MX R180}} {
        set y [expr {[$master getHeight] - $y}]
    }
    return $y
}

# Stand each lane where its pins meet u_train's
# A lane's first sample pin goes to the height of its partner in the
# partner partition's row for that lane, which puts it on the top's M4
# track grid as well. The rows share their order and pitch, so the other
# pins meet theirs too, which the check below the placement confirms.
foreach entry $aligned {
    lassign $entry inst orient column_x
    lassign [dict get $partition_alignment [$inst getName]] partner_name lane
    set partner [lsearch -inline -index 0 $placements [$block findInst $partner_name]]
    if {![llength $partner]} {
        error "floorplan: [$inst getName] aligns to $partner_name, which is not placed before it"
    }
    lassign $partner partner_inst partner_orient partner_x partner_y
    set partner_pin [expr {round($partner_y * $dbu)
        + [pin_height [$partner_inst getMaster] samp${lane}_valid $partner_orient]}]
    set y [expr {($partner_pin - [pin_height [$inst getMaster] samp_valid $orient]) / double($dbu)}]
    lappend placements [list $inst $orient $column_x $y]
}

# Size the die
# The core width is rounded up to whole sites and M5 tracks, the height to
# whole rows and M4 tracks.
set column_top [tcl::mathfunc::max {*}[lmap placement $placements {
    expr {[lindex $placement 3] + [microns [[[lindex $placement 0] getMaster] getHeight]]}}]]
set core_width [snap_up [expr {$x - $core_margin}] 0.432]
set core_height [snap_up [expr {$column_top - $core_margin + $strip_north}] $row_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Place the partitions
foreach placement $placements {
    lassign $placement inst orient column_x column_y
    place_macro -macro_name [$inst getName] -location [list $column_x $column_y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "flow: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Check that the lanes' pins meet their partners
# The top's wires then cross the channel on one M4 track each.
foreach {name alignment} $partition_alignment {
    lassign $alignment partner_name lane
    set inst [$block findInst $name]
    set partner [$block findInst $partner_name]
    set pairs 0
    set missed 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regsub {^(upd|samp)_} $pin "\\1${lane}_" partner_pin]} {
            continue
        }
        set box [$iterm getBBox]
        set partner_box [[$partner findITerm $partner_pin] getBBox]
        if {[$box yMin] + [$box yMax] != [$partner_box yMin] + [$partner_box yMax]} {
            incr missed
        }
        incr pairs
    }
    puts "flow: $name meets $partner_name on $pairs pins, $missed of them off their partner's height"
    if {$missed} {
        error "floorplan: $missed pins of $name miss their partners on $partner_name"
    }
}

# Report the channel to the next partition east and north of each
set boxes [lmap placement $placements {[lindex $placement 0] getBBox}]
set names [lmap placement $placements {[lindex $placement 0] getName}]
foreach box $boxes name $names {
    set east {}
    set north {}
    foreach other $boxes other_name $names {
        set overlap_y [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
        set overlap_x [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
        if {[$other xMin] >= [$box xMax] && $overlap_y > 0} {
            lappend east [list [expr {[$other xMin] - [$box xMax]}] $other_name]
        } elseif {[$other yMin] >= [$box yMax] && $overlap_x > 0} {
            lappend north [list [expr {[$other yMin] - [$box yMax]}] $other_name]
        }
    }
    foreach {side neighbours} [list wide $east high $north] {
        if {[llength $neighbours]} {
            lassign [lindex [lsort -integer -index 0 $neighbours] 0] gap other_name
            puts [format "flow: channel %s to %s %.3f um %s" $name $other_name [microns $gap] $side]
        }
    }
}

# Keep the placer out of the band of the partitions
# The top's own logic belongs in the strips. A soft blockage keeps global
# placement out of the channels and margins, while repair may still put
# buffers there.
set band_bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
set band_top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]}]
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block [$core xMin] $band_bottom [$core xMax] $band_top]
$band setSoft

# Find the registers behind a port, through buffers and inverters
proc port_registers {bterm} {
    set found {}
    set toward_port [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$toward_port != [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend found $inst
                } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                    lappend next [[$inst findITerm [expr {$toward_port ? "A" : "Y"}]] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Fence registers
# A stretch of a strip counts from its west end, or from its east end for
# values below zero and an end of zero. A pattern takes the registers
# behind the ports that it matches and the instances that it names.
set halo [expr {round($partition_halo * $dbu)}]
set strip_edges [dict create \
    north [list [$core yMax] [expr {$band_top + $halo}]] \
    south [list [$core yMin] [expr {$band_bottom - $halo}]]]
set fenced {}
foreach {name patterns} $register_strips {
    lassign [dict get $fence_boxes $name] strip stretch depth
    lassign [dict get $strip_edges $strip] outer inner
    if {$depth > 0} {
        set inner [expr {$outer + ($inner > $outer ? 1 : -1) * round($depth * $dbu)}]
    }
    set y0 [expr {min($outer, $inner)}]
    set y1 [expr {max($outer, $inner)}]
    lassign $stretch from to
    set x0 [expr {($from < 0 ? [$core xMax] : [$core xMin]) + round($from * $dbu)}]
    set x1 [expr {($to <= 0 ? [$core xMax] : [$core xMin]) + round($to * $dbu)}]
    set region [odb::dbRegion_create $block strip_$name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region strip_$name]
    set members {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend members {*}[port_registers $bterm]
            }
        }
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend members $inst
            }
        }
    }
    set count 0
    foreach inst [lsort -unique $members] {
        if {[lsearch -exact $fenced $inst] < 0} {
            $group addInst $inst
            lappend fenced $inst
            incr count
        }
    }
    puts [format "flow: %d cells in the %s fence, %.2f x %.2f um" $count $name \
        [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

# Insert taps and end caps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $partition_halo \
    -halo_width_y $partition_halo

save_stage floorplan
