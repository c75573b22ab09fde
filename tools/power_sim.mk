# top bench runs for the power and SRAM-enable scripts, RTL in four states with a full trace
POWER_SIM_THREADS ?= 2
POWER_SIM_SEED ?= 1
# the RTL instantiates only the kit's clock gate and SRAM
POWER_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The kit's SRAM model ORs each write into the old word, so a run-time copy writes plainly.
$(POWER_BUILD)/models/fakeram7_2048x39.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_2048x39.v
	mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# A failing bench still leaves its trace, and the power report judges the log.
$(POWER_BUILD)/sim/%.vcd: $(TOP_RTL) $(POWER_BENCH) $(POWER_BUILD)/models/fakeram7_2048x39.v
	mkdir -p $(@D)
	rm -f $@
	$(SIM) --top qdc_top_tb --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) --seed $(POWER_SIM_SEED) \
	  -v $(POWER_CELL_MODELS) -nospecify $(POWER_BUILD)/models/fakeram7_2048x39.v \
	  $(TOP_RTL) $(POWER_BENCH) +test=$* +seed=$(POWER_SIM_SEED) +vcd_arrays -vcd $@ > $(@D)/$*.log 2>&1 || true
	test -s $@ || (tail -20 $(@D)/$*.log; false)
