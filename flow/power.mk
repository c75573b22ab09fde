POWER_BUILD ?= build/power
PYTHON ?= python3

# Routed databases by default. A level without its own netlist or SPEF gets them from its DEF
# (POWER_TILE_NETLIST=$(POWER_BUILD)/db/qdc_tile.v and the like).
POWER_TILE_DEF ?= build/qdc_tile/final.def
POWER_TOP_DEF ?= build/qdc_top/final.def
POWER_TILE_LEF ?= build/qdc_tile/qdc_tile.lef
POWER_SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
POWER_TILE_NETLIST ?= build/qdc_tile/final.v
POWER_TOP_NETLIST ?= build/qdc_top/final.v
# Both levels' parasitics come from one extraction, whose cuts have the platform's resistance; the
# tile's layout session extracts its final.spef without it.
POWER_TILE_SPEF ?= $(POWER_BUILD)/db/qdc_tile.spef
POWER_TOP_SPEF ?= $(POWER_BUILD)/db/qdc_top.spef

# extract for a routed database, estimate for a placed one; a placed one has no clock tree yet
POWER_PARASITICS ?= extract
POWER_CLOCKS ?= propagated

POWER_LOADS = idle partial workload
POWER_RUNS = $(POWER_LOADS) snapshot
FLAT_CORNERS = SS FF
FLAT_MODES = func shift

include tools/power_sim.mk

.PHONY: power-sim power-activity power sram-enable flat-timing ir-case ir-maps

power-sim: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/sim/$(run).vcd)
power-activity: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/activity/$(run).saif)

# Netlist and parasitics of each level, from its DEF, extracted in OpenROAD as the top's layout and
# the sign-off extract theirs. The layout tool's own extraction of the same top, read in the same
# timing session, gave column 6's SRAM address 8.4 ps less hold slack at FF (run flat-29).
$(POWER_BUILD)/db/qdc_tile.v $(POWER_BUILD)/db/qdc_tile.spef &: $(POWER_TILE_DEF) scripts/level_parasitics.tcl
	mkdir -p $(@D)
	POWER_CORNER=TT LEVEL_DEF=$(POWER_TILE_DEF) LEVEL_MACRO_LEFS= LEVEL_PARASITICS=$(POWER_PARASITICS) \
	  LEVEL_NETLIST=$(POWER_BUILD)/db/qdc_tile.v LEVEL_SPEF=$(POWER_BUILD)/db/qdc_tile.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/level_parasitics.tcl > $(@D)/qdc_tile.log 2>&1 || (tail -20 $(@D)/qdc_tile.log; false)

$(POWER_BUILD)/db/qdc_top.v $(POWER_BUILD)/db/qdc_top.spef &: $(POWER_TOP_DEF) $(POWER_TILE_LEF) $(POWER_SRAM_LEF) \
    scripts/level_parasitics.tcl
	mkdir -p $(@D)
	POWER_CORNER=TT LEVEL_DEF=$(POWER_TOP_DEF) LEVEL_MACRO_LEFS="$(POWER_TILE_LEF) $(POWER_SRAM_LEF)" \
	  LEVEL_PARASITICS=$(POWER_PARASITICS) LEVEL_NETLIST=$(POWER_BUILD)/db/qdc_top.v \
	  LEVEL_SPEF=$(POWER_BUILD)/db/qdc_top.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/level_parasitics.tcl > $(@D)/qdc_top.log 2>&1 || (tail -20 $(@D)/qdc_top.log; false)

# activity of each run, carried over to the netlists
$(POWER_BUILD)/activity/snapshot.saif: POWER_WINDOW = snapshot
$(POWER_BUILD)/activity/%.saif: $(POWER_BUILD)/sim/%.vcd $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
    scripts/power_activity.py scripts/vcd.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/power_activity.py --vcd $< --log $(POWER_BUILD)/sim/$*.log --window $(or $(POWER_WINDOW),load) \
	  --top $(POWER_TOP_NETLIST) --block $(POWER_TILE_NETLIST) --saif $@ > $(@D)/$*.log; \
	  status=$$?; cat $(@D)/$*.log; exit $$status

# standard-cell power of the whole block at the typical corner, one session a run
$(POWER_BUILD)/report/%.block.json: $(POWER_BUILD)/activity/%.saif $(POWER_TILE_SPEF) $(POWER_TOP_SPEF) \
    scripts/block_power.tcl scripts/power_libraries.tcl
	mkdir -p $(@D)
	POWER_CORNER=TT POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	  POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_CLOCKS=$(POWER_CLOCKS) \
	  POWER_SAIF=$< POWER_REPORT=$(POWER_BUILD)/report/$* \
	  $(PNR) scripts/block_power.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

power: $(foreach run,$(POWER_LOADS),$(POWER_BUILD)/report/$(run).block.json) scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py --reports $(POWER_BUILD)/report --logs $(POWER_BUILD)/sim \
	  --database "$(POWER_TILE_DEF) and $(POWER_TOP_DEF), parasitics by $(POWER_PARASITICS), $(POWER_CLOCKS) clocks" \
	  > $(POWER_BUILD)/power.txt; status=$$?; cat $(POWER_BUILD)/power.txt; exit $$status

sram-enable: $(POWER_BUILD)/sim/idle.vcd $(POWER_BUILD)/sim/partial.vcd $(POWER_BUILD)/sim/snapshot.vcd \
    scripts/sram_enable.py scripts/vcd.py
	$(PYTHON) scripts/sram_enable.py --judged $(POWER_BUILD)/sim/idle.vcd $(POWER_BUILD)/sim/partial.vcd \
	  --shown $(POWER_BUILD)/sim/snapshot.vcd > $(POWER_BUILD)/sram_enable.txt; \
	  status=$$?; cat $(POWER_BUILD)/sram_enable.txt; exit $$status

# flat timing of the top with the tile netlist in each of its instances, one session a corner and mode
$(POWER_BUILD)/flat/%.txt: $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_SPEF) \
    scripts/flat_timing.tcl scripts/power_libraries.tcl constraints/qdc_top.sdc constraints/qdc_top_func.sdc \
    constraints/qdc_top_shift.sdc
	mkdir -p $(@D)
	POWER_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	  POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	  POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_CLOCKS=$(POWER_CLOCKS) \
	  FLAT_REPORT=$@ $(STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(POWER_BUILD)/flat/$(corner)_$(mode).txt)) \
    scripts/flat_summary.py
	$(PYTHON) scripts/flat_summary.py $(filter %.txt,$^) > $(POWER_BUILD)/flat_timing.txt; \
	  status=$$?; cat $(POWER_BUILD)/flat_timing.txt; exit $$status

# the heavier of full load and the snapshot, with the SRAMs' estimated power
ir-case: $(POWER_BUILD)/report/workload.block.json $(POWER_BUILD)/report/snapshot.block.json scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py --reports $(POWER_BUILD)/report --logs $(POWER_BUILD)/sim --ir-case \
	  > $(POWER_BUILD)/ir_case.txt; status=$$?; cat $(POWER_BUILD)/ir_case.txt; exit $$status

# pictures of the sign-off runs' IR drop, each scaled to its level's share of the limit
IR_TOP_RESULTS ?= build/signoff/qdc_top/ir
IR_TILE_RESULTS ?= build/signoff/qdc_tile/ir

ir-maps: scripts/ir_map.py
	$(PYTHON) scripts/ir_map.py --limit 1.8 --out $(POWER_BUILD)/ir/qdc_top \
	  $(IR_TOP_RESULTS)/VDD.voltage.csv $(IR_TOP_RESULTS)/VSS.voltage.csv
	$(PYTHON) scripts/ir_map.py --limit 0.6 --out $(POWER_BUILD)/ir/qdc_tile \
	  $(IR_TILE_RESULTS)/VDD.voltage.csv $(IR_TILE_RESULTS)/VSS.voltage.csv
