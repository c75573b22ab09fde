set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $build/3_4_detailed.odb

# signal pins on M5 at the long edges, supply pins on the M6 straps
write_abstract_lef $build/qdc_tile.lef
