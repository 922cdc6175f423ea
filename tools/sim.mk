# Simulator command lines for the scan shift and four-state checks

SIM_EXE ?= poppy
SIM_THREADS ?= 4

# Four-state run from an unknown start: $(call sim_check,FILE_LIST,TOP,ARGUMENTS,LOG)
sim_check = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# Two-state run from a random start of the design:
# $(call sim_check_random,FILE_LIST,TOP,SEED,ARGUMENTS,LOG)
sim_check_random = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) \
  --two-state=random:$(3) --two-state-module $(TOP) $(4) > $(5) 2>&1
