# Four-state simulation: the simulator compiles and runs a bench in one call, starts every
# variable at X, and exits 1 on $error or a failed assertion.
# poppy keeps a main thread busy beside its workers, so three workers and one build thread stay
# within four cores. Unpinned, a netlist run averaged 5.5 cores.
SIMULATE_THREADS ?= 3
SIMULATE_4STATE = poppy sim --seed 1 --threads $(SIMULATE_THREADS) --build-threads 1

# $(call simulate_4state,FILE_LIST,BENCH,PLUSARGS) runs a bench from RTL.
simulate_4state = $(SIMULATE_4STATE) -f $(1) --top $(2) $(3)

# $(call simulate_netlist,FILE_LIST,BENCH,PLUSARGS) runs a bench on a netlist with the cell
# models' functions alone, since the netlist carries no delays before routing.
simulate_netlist = $(SIMULATE_4STATE) -nospecify -f $(1) --top $(2) $(3)

# Longest run of one simulation, in seconds; a run that reaches it fails.
SIMULATE_TIMEOUT ?= 1800
