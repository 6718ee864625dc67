# SIMULATION
SIM_EXE ?= poppy

# gate_sim filelist,top,log[,plusargs]: a netlist in four states from X, with the cell models'
# specify blocks off, two threads
define gate_sim
	$(SIM_EXE) sim -f $(1) --top $(2) -nospecify --threads 2 --seed 1 $(4) > $(3) 2>&1
endef

# rtl_sim filelist,top,log,plusargs: the testbench in four states; its clocks have picosecond
# half-periods, which the default unit of 1 ns would round to zero
define rtl_sim
	$(SIM_EXE) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 2 $(4) > $(3) 2>&1
endef
