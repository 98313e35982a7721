# the tree builder spends skew on data paths unless it is bounded; 250 ps leaves room for what
# legalizing and routing add
if {$::design eq "frame_engine"} {
    set tree_options {-max_skew 0.25}
}
