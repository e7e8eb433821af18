# ==============================================================================
#  layout_options.tcl
#  laypnr options that the layout stages share
# ==============================================================================

# Sourced by flow/libraries.tcl. Behind the clock tree, repair does not place
# a crowded die again from where its cells stand: the die is placed once, and
# the tree stays as it was built.
set ::repair_behind_tree {-skip_placing_again}
