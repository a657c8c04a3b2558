# Simulator command line for the four-state reset test

# Arguments: file list, cache folder. The kit's cell models run without their specify blocks, so a netlist
# is simulated with zero delay and starts from unknown values.
four_state_sim_run = $(SIM) sim -f $(1) --top four_state_reset_tb --seed 1 --timescale 1ns/1ps -nospecify \
	--threads $(THREADS) --cache $(2)
