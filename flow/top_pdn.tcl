# Power grid of the top

source flow/setup.tcl
load_stage pins

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define core grid
# Rails and the M5 and M6 straps feed the strips as in the partitions, and
# stop at the partitions, whose abstracts block M1 to M6. M7 straps run
# north to south across everything, and the M8 and M9 mesh above them is
# the top's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break the cut spacing above M6, so the cuts
# get pitches of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define partition grid
# The M7 straps drop onto the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {eq_lane eq_train}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Report grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
