set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $build/placed.def

# cells and the M5 and M6 straps, without the rails
save_image -resolution 0.05 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} -display_option {Layers/V2 false} -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} -display_option {Layers/V5 false} \
  $build/placed.png
