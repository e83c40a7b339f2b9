# laypnr settings for a clock tree whose level sets its leaves

# Slew that the leaves aim at, in the tree builder's own option
set clock_slew_options [list -max_slew $clock_leaf_slew]
