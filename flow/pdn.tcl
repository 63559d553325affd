# Power grid

source flow/setup.tcl
load_stage pins

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define core grid
# Rails follow the rows on M1 and M2, M5 straps run north to south and M6
# straps east to west. The M6 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Define SRAM grid
# The SRAM supply pins are M4 bars across the whole macro. Straps of its
# own on M5 drop vias onto every bar and meet the core grid on M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Report grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
