# Placed abstract of a partition

source flow/setup.tcl
load_stage place
estimate_parasitics -placement

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set out $::env(ABSTRACT_DIR)

# Write the timing model of this corner
# The session holds one corner only, so that each model keeps its own
# clock-to-output times.
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "flow: wrote $out/${design}_$corner.lib"

# Write outline, pins and blockages once
# Every layer that the partition uses is blocked over its whole area, so
# that the top routes across it only above M6.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "flow: wrote $out/$design.lef"
}
