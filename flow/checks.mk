include tools/equiv.mk

PYTHON ?= python3
CHECK_BUILD = build/checks
CHECK_THREADS ?= 2
TILE_NETLIST ?= build/qdc_tile/final.v
TOP_NETLIST ?= build/qdc_top/final.v
SRAM_MODEL = tests/bist_fault/fakeram7_2048x39.sv

# CHECK_RTL points the package, the port lists and the reference at another copy of the RTL
CHECK_RTL ?= rtl
CHECK_TILE_RTL = $(patsubst rtl/%,$(CHECK_RTL)/%,$(TILE_RTL))
CHECK_TOP_RTL = $(patsubst rtl/%,$(CHECK_RTL)/%,$(TOP_RTL))
GATE_OPTIONS = --sim "$(GATESIM)" --library-flag=$(GATESIM_LIBRARY) --package $(CHECK_RTL)/qdc_pkg.sv
TOP_OPTIONS = --tile-netlist $(TILE_NETLIST) --sram-model $(SRAM_MODEL)

.PHONY: check-netlists check-scan check-scan-tile check-scan-top check-reset check-reset-tile check-reset-top \
  check-bist check-vt check-equiv check-equiv-tile check-equiv-top

check-netlists: check-scan check-reset check-bist check-vt check-equiv

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(PYTHON) scripts/check_scan_chains.py --level qdc_tile --netlist $(TILE_NETLIST) $(GATE_OPTIONS) \
	  --out $(CHECK_BUILD)/scan

check-scan-top:
	$(PYTHON) scripts/check_scan_chains.py --level qdc_top --netlist $(TOP_NETLIST) $(TOP_OPTIONS) $(GATE_OPTIONS) \
	  --out $(CHECK_BUILD)/scan

check-reset: check-reset-tile check-reset-top

check-reset-tile:
	$(PYTHON) scripts/check_reset_x.py --level qdc_tile --netlist $(TILE_NETLIST) --rtl $(CHECK_RTL) $(GATE_OPTIONS) \
	  --out $(CHECK_BUILD)/reset

check-reset-top:
	$(PYTHON) scripts/check_reset_x.py --level qdc_top --netlist $(TOP_NETLIST) $(TOP_OPTIONS) --rtl $(CHECK_RTL) \
	  $(GATE_OPTIONS) --out $(CHECK_BUILD)/reset

check-bist:
	$(PYTHON) scripts/check_bist.py --netlist $(TOP_NETLIST) $(TOP_OPTIONS) $(GATE_OPTIONS) --out $(CHECK_BUILD)/bist

check-vt:
	$(PYTHON) scripts/check_vt_share.py --level qdc_tile $(TILE_NETLIST)
	$(PYTHON) scripts/check_vt_share.py --level qdc_top $(TOP_NETLIST)

check-equiv: check-equiv-tile check-equiv-top

check-equiv-tile:
	$(EQUIV_PROVE) qdc_tile $(TILE_NETLIST) $(CHECK_BUILD)/equiv/qdc_tile core_clk "" $(CHECK_TILE_RTL)

check-equiv-top:
	$(EQUIV_PROVE) qdc_top $(TOP_NETLIST) $(CHECK_BUILD)/equiv/qdc_top "core_clk reg_clk" qdc_tile $(CHECK_TOP_RTL)
