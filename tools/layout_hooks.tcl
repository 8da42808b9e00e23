# laypnr's own options in the layout flow

# Clock tree
# The tree builder takes its slew and skew aims as options of its own.
dict set tool_options clock_tree_synthesis [list -max_slew $clock_slew_aim -max_skew $clock_skew_aim]

# Extraction
# Every net is priced exactly, as sign-off's extraction does, so that the
# repair on the routed database sees the same slews.
dict set tool_options extract_parasitics {-exact}
