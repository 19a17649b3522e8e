# the tree builder spends skew on timing unless it is bounded
dict set hook_options clock_tree_synthesis {-max_skew 0.3}
