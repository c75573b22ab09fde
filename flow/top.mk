ifndef content
include flow/content.mk
endif

TOP_BUILD = build/qdc_top
TILE_VIEWS ?= build/qdc_tile
TILE_LEF = $(TILE_VIEWS)/qdc_tile.lef
TILE_LIBS = $(foreach corner,slow fast,$(TILE_VIEWS)/qdc_tile_$(corner).lib)
TILE_GDS ?= $(TILE_VIEWS)/final.gds
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC = constraints/qdc_top.sdc constraints/qdc_top_func.sdc

# The layout was placed and routed from the RTL before the register port's reset mend, which
# base_rtl.patch holds, and stage 5_4 brings the routed netlist to today's RTL. The stages before it
# run with TOP_BASE set, which also keeps the SRAM's setup and hold times as the view gives them, as
# they were when the layout was made.
TOP_BASE_RTL = $(patsubst rtl/qdc_reg_port.sv,$(TOP_BUILD)/base/qdc_reg_port.sv,$(TOP_RTL))
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) OPENROAD=$(OPENROAD)
TOP_HOOKS = $(wildcard $(PNR_HOOKS)/top_*.tcl)
TOP_SETUP = flow/top/setup.tcl flow/top/extract.tcl flow/top/constraints.tcl $(TOP_SDC) $(TOP_HOOKS)
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

.PHONY: top-synth top-base-synth top-floorplan top-place top-cts top-route top-final top-picture

top-synth: $(TOP_BUILD)/synth.v
top-base-synth: $(TOP_BUILD)/base/synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-place: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png
top-cts: $(TOP_BUILD)/4_2_cts_repair.odb
top-route: $(TOP_BUILD)/5_4_function_eco.odb
top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v
top-picture: $(TOP_BUILD)/final.png

# a failing stage shows the end of its log
run_stage = $(TOP_ENV) $(PNR) flow/top/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 || (tail -20 $(TOP_BUILD)/$(2).log; false)
run_base_stage = TOP_BASE=1 $(call run_stage,$(1),$(2))

$(TOP_BUILD)/synth.v: $(call content,top_synth,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl) $(TILE_VIEWS)/qdc_tile_slow.lib
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(SYNTH) tools/synth_top.tcl $(TOP_BUILD) constraints/qdc_top_func.sdc $(TILE_VIEWS)/qdc_tile_slow.lib \
	  $(TOP_RTL) > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; false)

$(TOP_BUILD)/base/qdc_reg_port.sv: $(call content,top_base_rtl,rtl/qdc_reg_port.sv flow/top/base_rtl.patch)
	mkdir -p $(@D)
	patch -s -R -o - rtl/qdc_reg_port.sv flow/top/base_rtl.patch > $@

$(TOP_BUILD)/base/synth.v: $(TOP_BUILD)/base/qdc_reg_port.sv \
    $(call content,top_base_synth,$(filter-out rtl/qdc_reg_port.sv,$(TOP_RTL)) $(TOP_SDC) tools/synth_top.tcl) \
    $(TILE_VIEWS)/qdc_tile_slow.lib
	TOP_BASE=1 $(TOP_ENV) $(SYNTH) tools/synth_top.tcl $(TOP_BUILD)/base constraints/qdc_top_func.sdc \
	  $(TILE_VIEWS)/qdc_tile_slow.lib $(TOP_BASE_RTL) > $(TOP_BUILD)/base/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/base/synth.log; false)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/base/synth.v $(TILE_LEF) $(TILE_LIBS) \
    $(call content,top_floorplan,$(TOP_SETUP) flow/top/floorplan.tcl flow/top/macros.tcl flow/top/taps.tcl \
      flow/top/pdn.tcl flow/top/pins.tcl flow/scan/swap_flops.tcl)
	$(call run_base_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/3_1_port_buffers.odb: $(TOP_BUILD)/2_1_floorplan.odb $(call content,top_port_buffers,$(TOP_SETUP) flow/top/port_buffers.tcl)
	$(call run_base_stage,port_buffers,3_1_port_buffers)

$(TOP_BUILD)/3_2_global_place.odb: $(TOP_BUILD)/3_1_port_buffers.odb \
    $(call content,top_global_place,$(TOP_SETUP) flow/top/global_place.tcl flow/top/scan.tcl flow/scan/stitch_chains.tcl)
	$(call run_base_stage,global_place,3_2_global_place)

$(TOP_BUILD)/3_3_repair.odb: $(TOP_BUILD)/3_2_global_place.odb $(call content,top_repair,$(TOP_SETUP) flow/top/repair.tcl)
	$(call run_base_stage,repair,3_3_repair)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/3_3_repair.odb $(call content,top_detail_place,$(TOP_SETUP) flow/top/groups.tcl flow/top/detail_place.tcl)
	$(call run_base_stage,detail_place,3_4_detail_place)

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def $(call content,top_picture,flow/top/picture.tcl)
	$(TOP_ENV) TOP_PICTURE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/picture_$*.log 2>&1 || (tail -20 $(TOP_BUILD)/picture_$*.log; false)

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/placed.def $(call content,top_cts,$(TOP_SETUP) flow/top/cts.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/clock_supply.tcl flow/top/groups.tcl)
	$(call run_base_stage,cts,4_1_cts)

$(TOP_BUILD)/4_2_cts_repair.odb: $(TOP_BUILD)/4_1_cts.odb $(call content,top_cts_repair,$(TOP_SETUP) flow/top/groups.tcl flow/top/cts_repair.tcl scripts/clock_report.tcl)
	$(call run_base_stage,cts_repair,4_2_cts_repair)

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_2_cts_repair.odb \
    $(call content,top_global_route,$(TOP_SETUP) flow/top/groups.tcl flow/top/global_route.tcl flow/top/route_layers.tcl)
	$(call run_base_stage,global_route,5_1_global_route)

$(TOP_BUILD)/5_2_detail_route.odb: $(TOP_BUILD)/5_1_global_route.odb \
    $(call content,top_detail_route,$(TOP_SETUP) flow/top/route_layers.tcl flow/top/detail_route.tcl)
	$(call run_base_stage,detail_route,5_2_detail_route)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_detail_route.odb $(call content,top_eco,$(TOP_SETUP) flow/top/groups.tcl flow/top/route_layers.tcl flow/top/clock_balance.tcl flow/top/low_vt.tcl flow/top/eco.tcl)
	$(call run_base_stage,eco,5_3_eco)

# the register port's mend on the routed database, with the SRAM's check times as the constraints give
# them
$(TOP_BUILD)/5_4_function_eco.odb: $(TOP_BUILD)/5_3_eco.odb $(call content,top_function_eco,$(TOP_SETUP) flow/top/groups.tcl flow/top/route_layers.tcl flow/top/function_eco.tcl)
	$(call run_stage,function_eco,5_4_function_eco)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/5_4_function_eco.odb $(call content,top_final,$(TOP_SETUP) flow/top/low_vt.tcl flow/top/final.tcl scripts/clock_report.tcl)
	$(call run_stage,final,6_final)

# The layout viewer's technology with the LEFs of this design. It names each LEF by its path from the
# DEF's folder, because KLayout looks for them there and streams a DEF without its vias otherwise.
$(TOP_BUILD)/klayout.lyt: $(TILE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(TOP_BUILD) --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(TILE_LEF)

# The SRAM has no drawn view in the kit and stays an empty cell, so only the cells and the tile are
# merged in. KLayout also reads every LEF in the DEF's folder, where older builds left a copy of the
# tile's abstract that would now be read twice and stop the merge.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(TILE_GDS)
	rm -f $(TOP_BUILD)/qdc_tile.lef
	GDS_ALLOW_EMPTY=fakeram7_2048x39 $(KLAYOUT) -zz -rd design_name=qdc_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(TILE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/gds.log; false)
