include tools/tools.mk
include flow/tile.mk
include flow/top.mk

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all check check-function check-flow check-early check-floorplan check-slack model test-model place clean

all: place

place: tile-place tile-views top-place

# every landing
check: test-model check-function check-flow check-early check-floorplan check-slack

test-model:
	$(PYTHON) -m pytest -q tests

check-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/qdc_tile.toml --only lock,design,bench,mutants --out build/ci/qdc_tile.function -j $(THREADS)
	$(SIGNOFF) run signoff/qdc_top.toml --only lock,design,bench,mutants --out build/ci/qdc_top.function -j $(THREADS)

check-flow: tile-place tile-views top-place

check-early: check-flow
	$(SIGNOFF) run signoff/qdc_tile.toml --early build/qdc_tile/placed.def --out build/ci/qdc_tile.early -j $(THREADS)
	$(SIGNOFF) run signoff/qdc_top.toml --early build/qdc_top/placed.def --out build/ci/qdc_top.early -j $(THREADS)

check-floorplan: check-flow
	$(PYTHON) scripts/check_floorplan.py --level qdc_tile build/qdc_tile/placed.def
	$(PYTHON) scripts/check_floorplan.py --level qdc_top --lef build/qdc_tile/qdc_tile.lef build/qdc_top/placed.def

check-slack: check-flow
	$(PYTHON) scripts/check_slack.py --level qdc_tile build/qdc_tile/place.log
	$(PYTHON) scripts/check_slack.py --level qdc_top build/qdc_top/3_4_detail_place.log

# protocol models, outside CI
model:
	model/murphi/run.sh

clean:
	rm -rf build/*
