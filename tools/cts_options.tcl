# CLOCK TREE OPTIONS
# Sourced by flow/cts.tcl before the tree is built. The installed tree builder may pick inverters from the libraries;
# the tree is kept to the buffers that the flow lists.
set clock_tree_options {-no_inverters}
