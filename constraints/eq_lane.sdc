# Lane partition constraints

# Mode
# Synthesis and layout read this file directly and leave scan_en free, so
# that shift paths get hold repair too. The mode files set sdc_mode.
set mode layout
if {[info exists sdc_mode]} {
    set mode $sdc_mode
}

# Speed grade
# The nominal grade runs at 1.0554 GHz and the faster grade at 1.1082 GHz
# (Bojnice-EQ specification, section Faster grade). Sign-off's mode files
# set sdc_grade, and the flow passes GRADE in its environment.
set grade nominal
if {[info exists sdc_grade]} {
    set grade $sdc_grade
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {$grade ni {nominal fast}} {
    error "sdc_grade is $grade, not nominal or fast"
}

# Clock
set period [dict get {nominal 947.5 fast 902.4} $grade]
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its delays take 10% either way and
# its setup and hold times grow by 10%.
set sram [get_lib_cells fakeregfile_64x64/fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram
set_timing_derate -cell_check -early 1.10 $sram
set_timing_derate -cell_check -late 1.10 $sram

# Test mode
if {$mode eq "func"} {
    # Hold scan_en low in the functional mode.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en high while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budget
# Every port is registered inside the lane, so 600 ps of each cycle (560 ps in
# the faster grade) go to the outside and to the wire between partitions. Scan ports get the same,
# which is more than the 40% that they need. In shift every port gets 40%.
set budget [dict get {nominal 600 fast 560} $grade]
if {$mode eq "shift"} {
    set budget [expr {0.4 * $period}]
}

# Minimum-delay budgets
# An input takes the delay that the outside gives at least, counted from the
# reference register's early arrival: a register's clock-to-output and the
# wire in the top, less a margin (Bojnice-EQ specification, section
# Partition hold budgets). Outputs and scan ports keep 0, which the
# receiving partition's own input budget counts on. Shift keeps the same
# budgets, because its clock and wires are the same.
set window_min 50
set update_min [dict get {nominal 30 fast 15} $grade]

# Window from the top
set_input_delay {*}$outside -max $budget [get_ports {win_* rst_n}]
set_input_delay {*}$outside -min $window_min [get_ports {win_* rst_n}]

# Broadcast word from eq_train
set_input_delay {*}$outside -max $budget [get_ports upd_*]
set_input_delay {*}$outside -min $update_min [get_ports upd_*]

# Soft values and errors to the top, samples to eq_train
set_output_delay {*}$outside -max $budget [get_ports {soft_* err_* samp_*}]
set_output_delay {*}$outside -min 0 [get_ports {soft_* err_* samp_*}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
