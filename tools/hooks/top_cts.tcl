# laypnr trades skew for slack unless the tree is given a bound
lappend tree_options -max_skew 20
# clock pins at 60 ps of slew or less, the sign-off limit at the typical corner
lappend tree_options -max_sink_slew 60
