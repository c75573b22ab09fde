# Sourced once the design is loaded, from the constraints of every stage. The top has room to spare
# (some 160,000 um2 free), so speed is priced higher than laypnr's default, and setup repair goes on
# with the ends within reach when the worst one stays.
set_opt_config -area_per_period 20 -close_reachable 1
