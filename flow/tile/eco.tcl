source flow/tile/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
tool_hook eco

proc routed_state {build name} {
  write_db $build/5_3_eco.odb
  extracted_wires $build/$name.spef
  drt::check_drc -output_file $build/${name}_drc.rpt
  set markers 0
  set channel [open $build/${name}_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match violation* [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  return $markers
}

set started [clock seconds]
set markers [routed_state $build eco_before]
stage_done "routed, $markers router violations" $started

# A round repairs setup and hold on the extracted wires, reroutes the nets it touched and
# extracts again. Hold is held 6 ps clear, because flat timing at the top read hold inside a
# block 4 to 6 ps worse than the block alone.
set hold_target 6
for {set round 1} {$round <= 2} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup >= 0 && $hold >= $hold_target && $markers == 0} {
    break
  }
  set started [clock seconds]
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 2
  }
  repair_timing -hold -hold_margin [expr {$hold_target + 2}]
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
  set markers [routed_state $build eco_round$round]
  stage_done "eco round $round, $markers router violations" $started
}

report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/eco_setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/eco_hold.txt
