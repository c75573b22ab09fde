# The last repair of the routed top, on a few ends within some ps of the clock: laypnr prices a near
# miss up to 81 % of area for 1 % of period, which its default of 20 here (top_settings.tcl) holds back.
set_opt_config -area_per_period 81
