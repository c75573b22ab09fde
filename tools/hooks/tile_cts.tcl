# laypnr trades skew for slack unless the tree is given a bound
set tree_options [list -max_skew $tree_skew_limit]

# repair spends area on the port paths, where time is scarce, instead of stopping at its default price
set_opt_config -area_per_period 20 -close_reachable 1
