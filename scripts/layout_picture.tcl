# Layout picture of a stage

set platform $::env(PLATFORM_DIR)
set def $::env(DEF)
set png $::env(PNG)
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}

# Read layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
# MACRO_LEFS holds the SRAM and, at the top, the partitions.
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $def

# Show cells, SRAMs and the straps, without fill and taps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true

# Save the die, 0.1 um a pixel unless RESOLUTION says otherwise
# save_image fails on the default area of some dies, so the die is named.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $resolution $png
puts "picture: $png"
