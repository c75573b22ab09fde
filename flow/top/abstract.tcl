set build $::env(TOP_BUILD)

read_db $build/6_final.odb

# Signal pins on M5 and M7 at the long edges and on M4 at the short ones. This abstract covers each
# pin with the obstruction of its own wire, and is opened over the pins before hand-off. It stays out
# of the layout's folder, where the GDS merge would read it with the DEF.
write_abstract_lef $::env(ABSTRACT_LEF)
