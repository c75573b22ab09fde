# laypnr trades skew for slack unless the tree is given a bound
lappend tree_options -max_skew 20
