set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set name placed
if {[info exists ::env(TOP_PICTURE)]} {
  set name $::env(TOP_PICTURE)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $::env(TILE_VIEWS)/qdc_tile.lef
read_def $build/$name.def

# cells over the macros, without the supply mesh
# The image is drawn in text mode, which has no display controls, so the supply wires are
# dropped from this session instead.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width 2400 $build/$name.png
