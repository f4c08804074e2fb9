# Tree build with a skew bound: the tree builder would otherwise spend skew on setup, which costs hold
# buffers at the macro write inputs.
clock_tree_synthesis -max_skew $::env(TOP_CTS_MAX_SKEW)
