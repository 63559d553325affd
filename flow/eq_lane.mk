# Lane partition build settings

DESIGN = eq_lane
RTL_FILES = rtl/eq_pkg.sv rtl/eq_clock_gate.sv rtl/eq_sram.sv rtl/eq_lane_position.sv rtl/eq_slicer.sv \
	rtl/eq_lane.sv
RESET_INPUTS = rst_n
CLOCK_PORTS = clk
