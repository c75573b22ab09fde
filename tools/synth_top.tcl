# usage: gatesyn tools/synth_top.tcl OUT_DIR SDC TILE_LIB RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set tile_lib [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir

set threads 4
if {[info exists env(THREADS)]} {
  set threads $env(THREADS)
}
set_thread_count $threads

# slow corner, regular threshold first, then the macros
set platform $env(FLOW_HOME)/platforms/asap7
set flavours {RVT}
if {[info exists env(TOP_VT)]} {
  set flavours $env(TOP_VT)
}
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]] 0]
  }
}
read_liberty $tile_lib
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform/setRC.tcl

# Only DFFHQN flops are left, because the scan swap has an SDFH twin for each of them.
# The smallest cells are barred as in the platform, to keep pin access open.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# registers as written, so that sign-off pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the tile is hardened on its own and enters as its timing view
read_rtl -top qdc_top -blackbox qdc_tile {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
# the layout's base netlist, with the SRAM's check times as the view gives them
if {[info exists env(TOP_BASE)]} {
  set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram7_2048x39]
  set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeram7_2048x39]
}

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_results
write_netlist $out_dir/synth.v
