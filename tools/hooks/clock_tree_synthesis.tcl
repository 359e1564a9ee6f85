# ----------------------------------------------------------------------------
# clock_tree_synthesis.tcl -- tree builder options of laypnr
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on the data paths unless -max_skew bounds
# it, which would undo the balance of the local trees.
return [list -max_skew $::tree_max_skew]
