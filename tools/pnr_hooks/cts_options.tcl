# the tree builder spends skew on data paths unless it is bounded, and the port budgets count from the mean arrival
lappend ::tree_options -max_skew 0.15
