# equivalence, and the simulator as the netlist checks run it
EQUIV_BUDGET ?= 1800
EQUIV_PROVE = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(CHECK_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv/prove.sh

# Netlists run in four states with the kit's cell models and without their timing.
GATESIM = $(SIM) --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS)
GATESIM_LIBRARY = -v
