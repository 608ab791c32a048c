# The tree builder spends skew on data paths unless a limit bounds it, and
# sign-off holds the registers on port paths within 5% of the period
# (44.6 ps) of the mean arrival.
lappend clock_tree_options -max_skew 30
