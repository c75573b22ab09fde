set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_db $build/final.odb

# signal pins on M5 at the long edges, supply pins on the M6 straps
write_abstract_lef $build/qdc_tile_routed.lef
