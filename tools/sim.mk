# simulation by poppy, in four states from unknown; cell timing is left out

# $(1) log, $(2) bench top, $(3) sources and options
simulate = poppy sim -nospecify --threads $(SIM_THREADS) --top $(2) $(3) > $(1) 2>&1
