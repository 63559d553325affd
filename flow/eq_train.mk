# Training partition build settings

DESIGN = eq_train
RTL_FILES = rtl/eq_pkg.sv rtl/eq_clock_gate.sv rtl/eq_sram.sv rtl/eq_train_regs.sv rtl/eq_lms_leak.sv \
	rtl/eq_lms_round.sv rtl/eq_lms_field.sv rtl/eq_train.sv
RESET_INPUTS = rst_n
CLOCK_PORTS = clk
