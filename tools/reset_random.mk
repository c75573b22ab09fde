# reset runs of both benches with the design started from random two-state values, outside CI
RESET_RANDOM_BUILD ?= build/reset_random
RESET_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
RESET_RANDOM_THREADS ?= 2
RESET_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_TILE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/qdc_tile.json"))["bench"]["files"]))')
RESET_TOP_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: reset-random

# Each seed draws another start state for every flip-flop and memory of the design, and the runs are
# compared with a four-state run. Every log must end in BENCH PASS.
reset-random: $(POWER_BUILD)/models/fakeram7_2048x39.v
	mkdir -p $(RESET_RANDOM_BUILD)
	failed=0; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	  $(SIM) --top qdc_tile_tb --timescale 1ns/1ps --threads $(RESET_RANDOM_THREADS) \
	    --two-state=random:$$seed --two-state-module qdc_tile -v $(RESET_CELL_MODELS) -nospecify \
	    $(TILE_RTL) $(RESET_TILE_BENCH) +test=reset > $(RESET_RANDOM_BUILD)/tile_$$seed.log 2>&1; \
	  $(SIM) --top qdc_top_tb --timescale 1ns/1ps --threads $(RESET_RANDOM_THREADS) \
	    --two-state=random:$$seed --two-state-module qdc_top -v $(RESET_CELL_MODELS) -nospecify \
	    $(POWER_BUILD)/models/fakeram7_2048x39.v $(TOP_RTL) $(RESET_TOP_BENCH) +test=resets \
	    > $(RESET_RANDOM_BUILD)/top_$$seed.log 2>&1; \
	  for level in tile top; do \
	    log=$(RESET_RANDOM_BUILD)/$${level}_$$seed.log; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "$$level seed $$seed: pass"; \
	    else echo "$$level seed $$seed: FAIL ($$log)"; failed=1; fi; \
	  done; \
	done; \
	exit $$failed
