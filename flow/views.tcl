# Partition views for the top

# Load one corner only
# With several corners loaded, every timing model would get the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/setup.tcl
set views $build/views
set design $::env(DESIGN)
read_db $build/final.odb

# Read the constraints without the driving cells
# The timing model would count the clock port's driving cell into every
# arc, so the views are written from a copy of the constraints without it.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\y}]
set sdc $views/$design.$corner.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_stage views.$corner

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "flow: wrote $views/${design}_$corner.lib"

# Write the abstract with the slow corner
# Every layer that the partition routes on is blocked over its area, so the
# top crosses it on M7 and above. The pins are those placed on the edges
# and the M6 supply straps.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "flow: wrote $views/$design.lef"
}
