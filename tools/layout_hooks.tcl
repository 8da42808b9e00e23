# laypnr's own options in the layout flow

# Clock tree
# The tree builder takes its slew and skew aims as options of its own.
dict set tool_options clock_tree_synthesis [list -max_slew $clock_slew_aim -max_skew $clock_skew_aim]

# Extraction
# Every net is priced exactly, as sign-off's extraction does, so that the
# repair on the routed database sees the same slews.
dict set tool_options extract_parasitics {-exact}

# Placement
# The placer's draw. Each of the three draws read put stage T's window flops
# east of the hold row. The default one, draw 1, also spread the CRC over
# 120 um, which left the placed layout 122 ps short and global routing
# overflowing. Draw 3 keeps the CRC within 60 um and routes.
dict set tool_options global_placement {-random_seed 3}
