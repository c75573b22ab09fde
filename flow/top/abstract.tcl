set build $::env(TOP_BUILD)

read_db $build/6_final.odb

# Signal pins on M5 and M7 at the long edges and on M4 at the short ones. The abstract stays out of
# the layout's folder, where the GDS merge would read it with the DEF.
write_abstract_lef $::env(VIEWS_DIR)/qdc_top.lef
