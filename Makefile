include tools/tools.mk
include flow/tile.mk
include flow/top.mk
include flow/checks.mk
include flow/power.mk
include flow/views.mk
include tools/reset_random.mk

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all check check-function check-function-qdc_tile check-function-qdc_top check-lock check-flow check-early check-floorplan check-slack check-route check-equiv-ci \
  signoff signoff-tile signoff-top signoff-scripts model test-model clean

all: tile-final tile-gds tile-views top-final

# every landing
check: test-model check-function check-flow check-early check-floorplan check-slack check-route check-equiv-ci

test-model:
	$(PYTHON) -m pytest -q tests

# the two levels' function checks run side by side under make -j
check-function: check-function-qdc_tile check-function-qdc_top

check-lock:
	$(SIGNOFF) lock

check-function-qdc_tile check-function-qdc_top: check-function-%: check-lock
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/ci/$*.function -j $(THREADS)

# both levels at full size through detailed routing, with the tile's views and GDS
check-flow: tile-final tile-gds tile-views top-final

check-early: check-flow
	$(SIGNOFF) run signoff/qdc_tile.toml --early $(TILE_BUILD)/placed.def --out build/ci/qdc_tile.early -j $(THREADS)
	$(SIGNOFF) run signoff/qdc_top.toml --early $(TOP_BUILD)/placed.def --out build/ci/qdc_top.early -j $(THREADS)

check-floorplan: check-flow
	$(PYTHON) scripts/check_floorplan.py --level qdc_tile $(TILE_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level qdc_top --lef $(TILE_BUILD)/qdc_tile.lef $(TOP_BUILD)/placed.def

check-slack: check-flow
	$(PYTHON) scripts/check_slack.py --level qdc_tile $(TILE_BUILD)/place.log
	$(PYTHON) scripts/check_slack.py --level qdc_top $(TOP_BUILD)/3_4_detail_place.log

check-route: check-flow
	$(PYTHON) scripts/check_route.py --level qdc_tile --def $(TILE_BUILD)/final.def $(TILE_BUILD)/final.log
	$(PYTHON) scripts/check_route.py --level qdc_top --corners slow,fast --drc-log $(TOP_BUILD)/5_4_function_eco.log \
	  --def $(TOP_BUILD)/final.def $(TOP_BUILD)/6_final.log

# the last netlist of each level's flow against its RTL
check-equiv-ci: check-flow
	$(MAKE) check-equiv

# Outside CI: every level to GDS, the sign-off command's whole run on each, and the project's own
# scripts. SIGNOFF_ARGS passes options to both runs: --record renews runs/signoff.csv, and --release
# makes the whole runs the release runs, which run every check and allow nothing open. make -k goes
# on past a script that fails, so that each result is written.
SIGNOFF_ARGS ?=

signoff: signoff-tile signoff-top signoff-scripts

signoff-tile: tile-final tile-gds tile-views
	$(SIGNOFF) run signoff/qdc_tile.toml -j $(THREADS) --out build/signoff/qdc_tile $(SIGNOFF_ARGS)

# The command reads the top flat with the tiles, and its largest checks take 17 to 21 GB each, so
# the whole run of the top is held to two checks at a time.
TOP_SIGNOFF_JOBS ?= 2

# the IR maps are drawn from the whole runs' results
signoff-top: signoff-tile top-final
	$(SIGNOFF) run signoff/qdc_top.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/qdc_top $(SIGNOFF_ARGS)
	$(MAKE) ir-maps

signoff-scripts: tile-final top-final
	$(MAKE) check-netlists power sram-enable flat-timing

# protocol models, outside CI
model:
	model/murphi/run.sh

clean:
	rm -rf build/*
