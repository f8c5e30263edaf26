# Layout steps that need laypnr's own commands or options. The stage scripts
# source this file and otherwise keep to OpenROAD's commands.

# Clock tree
# -latency_as_skew builds the latency that the constraints set on a clock pin
# (the SRAMs' negative latency) into the tree, and then removes it.
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -latency_as_skew
}
