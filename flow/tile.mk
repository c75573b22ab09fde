TILE_BUILD := build/qdc_tile
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/qdc_tile.json'))['files']))")
TILE_SDC := constraints/qdc_tile.sdc constraints/qdc_tile_func.sdc constraints/qdc_tile_shift.sdc
TILE_LAYOUT := flow/tile/setup.tcl flow/tile/constraints.tcl
TILE_CORNERS := slow typical fast
OPENROAD ?= openroad

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-picture

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.def
tile-place: $(TILE_BUILD)/placed.def
tile-views: $(TILE_BUILD)/qdc_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/qdc_tile_$(corner).lib)
tile-picture: $(TILE_BUILD)/placed.png

$(TILE_BUILD)/synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth_tile.tcl
	mkdir -p $(TILE_BUILD)
	THREADS=$(THREADS) $(SYNTH) tools/synth_tile.tcl $(TILE_BUILD) constraints/qdc_tile_func.sdc $(TILE_RTL) \
	  > $(TILE_BUILD)/synth.log 2>&1 || (tail -20 $(TILE_BUILD)/synth.log; false)

$(TILE_BUILD)/floorplan.def: $(TILE_BUILD)/synth.v $(TILE_SDC) $(TILE_LAYOUT) flow/tile/floorplan.tcl \
    flow/tile/pdn.tcl flow/tile/pins.tcl flow/scan/swap_flops.tcl
	TILE_BUILD=$(TILE_BUILD) $(PNR) flow/tile/floorplan.tcl \
	  > $(TILE_BUILD)/floorplan.log 2>&1 || (tail -20 $(TILE_BUILD)/floorplan.log; false)

$(TILE_BUILD)/placed.def: $(TILE_BUILD)/floorplan.def $(TILE_LAYOUT) flow/tile/place.tcl flow/scan/stitch_chains.tcl
	TILE_BUILD=$(TILE_BUILD) $(PNR) flow/tile/place.tcl \
	  > $(TILE_BUILD)/place.log 2>&1 || (tail -20 $(TILE_BUILD)/place.log; false)

# hand-off views from the placed database, each corner in a session of its own
$(TILE_BUILD)/qdc_tile.lef: $(TILE_BUILD)/placed.def flow/tile/abstract.tcl
	TILE_BUILD=$(TILE_BUILD) $(PNR) flow/tile/abstract.tcl \
	  > $(TILE_BUILD)/abstract.log 2>&1 || (tail -20 $(TILE_BUILD)/abstract.log; false)

$(TILE_BUILD)/qdc_tile_%.lib: $(TILE_BUILD)/placed.def flow/tile/views.tcl constraints/qdc_tile_views.sdc
	TILE_BUILD=$(TILE_BUILD) TILE_CORNER=$* $(PNR) flow/tile/views.tcl \
	  > $(TILE_BUILD)/views_$*.log 2>&1 || (tail -20 $(TILE_BUILD)/views_$*.log; false)

$(TILE_BUILD)/placed.png: $(TILE_BUILD)/placed.def flow/tile/picture.tcl
	TILE_BUILD=$(TILE_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/tile/picture.tcl \
	  > $(TILE_BUILD)/picture.log 2>&1 || (tail -20 $(TILE_BUILD)/picture.log; false)
