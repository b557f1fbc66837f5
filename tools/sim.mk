# options of the reset, BIST and scan runs on top of SIMULATE; netlists run on the kit's cell models
# without their timing
SIM_CHECK_OPTIONS := --threads 4 --timescale 1ns/1ps -Itests/netlist
SIM_NETLIST_OPTIONS := -nospecify

# random start states of seed $(1): two-state registers in the RTL core, random flop tables in a netlist
sim_random_rtl = --two-state=random:$(1) --two-state-module octa_core
sim_random_netlist = -initreg random:$(1)
