TOP_BUILD = build/qdc_top
TILE_VIEWS ?= build/qdc_tile
TILE_LEF ?= $(TILE_VIEWS)/qdc_tile.lef
TILE_LIB ?= $(TILE_VIEWS)/qdc_tile_slow.lib
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC = constraints/qdc_top.sdc constraints/qdc_top_func.sdc
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) THREADS=$(THREADS)
KIT_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef

.PHONY: top-synth top-floorplan top-place top-sram-trial

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-place: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB) tools/synth_top.tcl
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(SYNTH) tools/synth_top.tcl $(TOP_BUILD) constraints/qdc_top_func.sdc $(TILE_LIB) $(TOP_RTL) \
	  > $(TOP_BUILD)/synth.log 2>&1

# The turned SRAMs need an abstract whose obstruction stops 0.2 um short of the pin edge.
$(TOP_BUILD)/fakeram7_2048x39.lef: flow/top/sram_abstract.tcl
	mkdir -p $(TOP_BUILD)
	tclsh flow/top/sram_abstract.tcl $(KIT_SRAM_LEF) $@ 0.2

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/fakeram7_2048x39.lef $(TILE_LEF) \
    flow/top/setup.tcl flow/top/constraints.tcl flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pdn.tcl \
    flow/top/pins.tcl flow/scan/swap_flops.tcl
	$(TOP_ENV) $(PNR) flow/top/floorplan.tcl > $(TOP_BUILD)/2_1_floorplan.log 2>&1

$(TOP_BUILD)/3_1_port_buffers.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/top/port_buffers.tcl
	$(TOP_ENV) $(PNR) flow/top/port_buffers.tcl > $(TOP_BUILD)/3_1_port_buffers.log 2>&1

$(TOP_BUILD)/3_2_global_place.odb: $(TOP_BUILD)/3_1_port_buffers.odb flow/top/global_place.tcl \
    flow/top/scan.tcl flow/scan/stitch_chains.tcl
	$(TOP_ENV) $(PNR) flow/top/global_place.tcl > $(TOP_BUILD)/3_2_global_place.log 2>&1

$(TOP_BUILD)/3_3_repair.odb: $(TOP_BUILD)/3_2_global_place.odb flow/top/repair.tcl
	$(TOP_ENV) $(PNR) flow/top/repair.tcl > $(TOP_BUILD)/3_3_repair.log 2>&1

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/3_3_repair.odb flow/top/detail_place.tcl
	$(TOP_ENV) $(PNR) flow/top/detail_place.tcl > $(TOP_BUILD)/3_4_detail_place.log 2>&1

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/top/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1

# rotated SRAM pin trial: the kit's abstract and the trimmed copy, both orientations
TRIAL_RUNS = R90_10_kit R270_10_kit R90_10_trimmed R270_10_trimmed R90_5_trimmed R270_5_trimmed

top-sram-trial: $(TOP_BUILD)/fakeram7_2048x39.lef
	mkdir -p $(TOP_BUILD)/trial
	for run in $(TRIAL_RUNS); do \
	  set -- $$(echo $$run | tr _ ' '); \
	  lef=$(KIT_SRAM_LEF); [ $$3 = kit ] || lef=$(TOP_BUILD)/fakeram7_2048x39.lef; \
	  TOP_BUILD=$(TOP_BUILD) TRIAL_ORIENT=$$1 TRIAL_CHANNEL=$$2 TRIAL_LEF=$$lef \
	    $(PNR) flow/trial/sram_pin_trial.tcl > $(TOP_BUILD)/trial/$$run.log 2>&1; \
	  grep -h 'result' $(TOP_BUILD)/trial/$$run.log; \
	done
