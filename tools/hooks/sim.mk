# four-state simulation
# $(call simulate,TOP,LIST,LOG) runs testbench TOP on the files and plusargs in
# LIST, and simulate_netlist does the same for a gate netlist with the kit's
# cell models, whose timing checks and path delays are turned off.
SIM_THREADS ?= 2
SIM = $(POPPY) sim --threads $(SIM_THREADS) --seed 1

simulate = $(SIM) --top $(1) -f $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
simulate_netlist = $(SIM) --top $(1) -nospecify -f $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
