# Simulator command line for the scan shift test

# Arguments: file list, top module, plusargs, cache folder. The kit's cell models run without their specify
# blocks, so the netlist is simulated with zero delay.
scan_sim_run = $(SIM) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -nospecify --threads $(THREADS) \
	--cache $(4) $(3)
