# Endpoint slacks of a final layout under one set of constraints

proc fail {reason} {
    puts "FAIL sdc-agreement: $reason"
    exit 1
}

set corner $::env(AGREE_CORNER)
foreach name {AGREE_DB AGREE_SPEF AGREE_SDC} {
    if {![file exists $::env($name)]} {
        fail "$name names $::env($name), which is missing"
    }
}

# Read the corner's cells, the layout and its parasitics
define_corners $corner
foreach lib $::env(AGREE_LIBS) {
    if {![file exists $lib]} {
        fail "no Liberty $lib"
    }
    read_liberty -corner $corner $lib
}
read_db $::env(AGREE_DB)
read_spef -corner $corner $::env(AGREE_SPEF)

# Read the constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(AGREE_SDC)
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack of every endpoint, in ps
set out [open $::env(AGREE_OUT) w]
set count 0
foreach kind {max min} {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        puts $out [format "%s\t%s\t%.4f" $kind [get_full_name [get_property $path endpoint]] $slack]
        incr count
    }
}
# The last line gives the count, so that a file cut short is seen as such
puts $out [format "end\t%d" $count]
close $out
if {$count == 0} {
    fail "no timed endpoint under $::env(AGREE_SDC)"
}
puts "PASS sdc-agreement: $count endpoint slacks under $::env(AGREE_SDC) at $corner"
