set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $build/final.def

# cells and the signal wires above the rails
save_image -resolution 0.05 \
  -display_option {Layers/M1 false} -display_option {Layers/V1 false} \
  $build/final.png
