source scripts/power_libraries.tcl

read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier qdc_top

# parasitics, the tile's file once for each of its instances
read_spef $::env(POWER_TOP_SPEF)
set tiles [get_cells -filter "ref_name == qdc_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# Port delays count from the registers' mean clock arrival, which the SDC finds only once the
# parasitics are read and the tree is marked as built.
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/qdc_top_func.sdc
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

read_saif -scope qdc_top $::env(POWER_SAIF)
report_activity_annotation

report_power
report_power -digits 6 -format json > $::env(POWER_REPORT).block.json
report_power -instances $tiles -digits 6 -format json > $::env(POWER_REPORT).tiles.json
report_power -instances [get_cells -filter "ref_name == fakeram7_2048x39" *] -format json > $::env(POWER_REPORT).srams.json
