set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)/trial
set orientation $::env(TRIAL_ORIENT)
set channel $::env(TRIAL_CHANNEL)
set ram_lef $::env(TRIAL_LEF)
set view [expr {[string match $platform/* $ram_lef] ? "kit" : "trimmed"}]
set tag ${orientation}_${channel}_$view
file mkdir $build

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $ram_lef
foreach group {INVBUF SIMPLE SEQ} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*]] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

# one SRAM with a launch flop on every input and a capture flop on every output
set flop DFFHQNx1_ASAP7_75t_R
set inputs {{addr_in 11} {wd_in 39} {we_in 1} {ce_in 1}}
set netlist [open $build/sram_trial_$tag.v w]
puts $netlist "module sram_trial (input clk);"
set body {}
foreach pair $inputs {
  lassign $pair pin width
  puts $netlist "  wire \[[expr {$width - 1}]:0\] ${pin}_q;"
  for {set bit 0} {$bit < $width} {incr bit} {
    append body "  $flop launch_${pin}_$bit (.CLK(clk), .D(${pin}_q\[$bit\]), .QN(${pin}_q\[$bit\]));\n"
  }
}
puts $netlist "  wire \[38:0\] rd_out;"
for {set bit 0} {$bit < 39} {incr bit} {
  append body "  $flop capture_$bit (.CLK(clk), .D(rd_out\[$bit\]), .QN());\n"
}
puts -nonewline $netlist $body
puts $netlist "  fakeram7_2048x39 u_ram (.clk(clk), .ce_in(ce_in_q), .we_in(we_in_q), .addr_in(addr_in_q), .wd_in(wd_in_q), .rd_out(rd_out));"
puts $netlist "endmodule"
close $netlist

read_verilog $build/sram_trial_$tag.v
link_design sram_trial
create_clock -name core_clk -period 740.7 [get_ports clk]
source $platform/setRC.tcl

# die: macro row, channel, flop band, all across the rotated macro
set block [ord::get_db_block]
set ram [$block findInst u_ram]
set master [$ram getMaster]
set units [$block getDbUnitsPerMicron]
set ram_long [expr {double([$master getHeight]) / $units}]
set ram_short [expr {double([$master getWidth]) / $units}]
set margin 2.16
set band 8.64
set die_width [expr {$ram_long + 4 * $margin}]
set die_height [expr {2 * $margin + $ram_short + $channel + $band}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# turn the macro, then put it on the edge away from its pins
$ram setOrient $orientation
$ram setLocation [expr {int(2 * $margin * $units)}] [expr {int($margin * $units)}]
set pin_y {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[$ram findITerm [$mterm getName]] getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units - $margin}]
}
set pins_up [expr {[tcl::mathfunc::max {*}$pin_y] > $ram_short / 2}]
if {!$pins_up} {
  $ram setLocation [expr {int(2 * $margin * $units)}] [expr {int(($die_height - $margin - $ram_short) * $units)}]
}

# pin centres onto an M5 track in x and an M4 track in y
set box [[$ram findITerm clk] getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m5_first [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_first}]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]
set shift_x [expr {($m5_first - $centre_x) % $m5_pitch}]
set shift_y [expr {($m4_first - $centre_y) % $m4_pitch}]
if {$pins_up} {
  set shift_y [expr {$shift_y - $m4_pitch}]
}
set location [$ram getLocation]
$ram setLocation [expr {[lindex $location 0] + $shift_x}] [expr {[lindex $location 1] + $shift_y}]
$ram setPlacementStatus FIRM
set ram_box [$ram getBBox]
puts [format "trial %s: macro at (%.3f %.3f) to (%.3f %.3f), pins facing %s, channel %.1f um" $orientation \
  [expr {double([$ram_box xMin]) / $units}] [expr {double([$ram_box yMin]) / $units}] \
  [expr {double([$ram_box xMax]) / $units}] [expr {double([$ram_box yMax]) / $units}] \
  [expr {$pins_up ? "up" : "down"}] $channel]

# the channel holds wires only
cut_rows -halo_width_x 0 -halo_width_y $channel

# the column logic sits in the gap of the other row, two pitches less one macro wide
set gap [expr {2 * 140.0 - $ram_long}]
set ram_box [$ram getBBox]
set gap_left [expr {([$ram_box xMin] + [$ram_box xMax]) / 2 - int($gap / 2 * $units)}]
set gap_right [expr {$gap_left + int($gap * $units)}]
set region [odb::dbRegion_create $block column_logic]
$region setRegionType EXCLUSIVE
set die [$block getDieArea]
odb::dbBox_create $region $gap_left [$die yMin] $gap_right [$die yMax]
set group [odb::dbGroup_create $region column_logic]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen

place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
check_placement

set_routing_layers -signal M2-M7
global_route -congestion_report_file $build/congestion_$tag.rpt
# a pin without an access point stops the router: record that as the result
if {[catch {detailed_route -output_drc $build/drc_$tag.rpt -droute_end_iter 20} message]} {
  puts "trial $tag result: the router stopped: $message"
  exit 1
}
set opens [check_wiring -verbose]

set counts {}
if {[file exists $build/drc_$tag.rpt]} {
  set report [open $build/drc_$tag.rpt]
  foreach {- type} [regexp -all -inline {violation type: ([^\n]+)} [read $report]] {
    dict incr counts $type
  }
  close $report
}
set pins [llength [lmap iterm [$ram getITerms] {expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND} ? 1 : [continue]}}]]
puts [format "trial %s result: %d signal pins, %d wiring faults, %d router violations {%s}" \
  $tag $pins $opens [tcl::mathop::+ 0 {*}[dict values $counts]] $counts]
write_def $build/sram_trial_$tag.def
