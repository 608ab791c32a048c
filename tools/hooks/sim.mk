# four-state simulation
# $(call simulate,TOP,LIST,LOG) runs testbench TOP on the files and plusargs in
# LIST, and simulate_netlist does the same for a gate netlist with the kit's
# cell models, whose timing checks and path delays are turned off.
SIM_THREADS ?= 2
SIM = $(POPPY) sim --threads $(SIM_THREADS) --seed 1

simulate = $(SIM) --top $(1) -f $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
simulate_netlist = $(SIM) --top $(1) -nospecify -f $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# random start states
# $(call simulate_start,TOP,LIST,LOG,START,PLUSARGS) runs like simulate, with the design's
# state at time zero drawn from seed START, or set to all ones where START is "ones". LOG
# ends with the simulator's exit status, which is 1 after a failed assertion.
SIM_START = $(POPPY) sim --threads 1 --seed 1 --two-state-module $(BLOCK)
sim_start_state = $(if $(filter ones,$(1)),1,random:$(1))

simulate_start = $(SIM_START) --two-state=$(call sim_start_state,$(4)) --top $(1) -f $(2) $(5) > $(3) 2>&1; \
  echo "exit $$?" >> $(3)
