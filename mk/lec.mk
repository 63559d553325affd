# Equivalence settings

# Netlist that make lec proves, the placed one unless given
LEC_NETLIST ?= $(BUILD)/place.v
export LEC_NETLIST

# Wall-clock budget of one proof in seconds
LEC_BUDGET ?= 1800
export LEC_BUDGET
