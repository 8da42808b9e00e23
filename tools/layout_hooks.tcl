# laypnr's own options in the layout flow

# Clock tree
# The tree builder takes its slew and skew aims as options of its own.
dict set tool_options clock_tree_synthesis [list -max_slew $clock_slew_aim -max_skew $clock_skew_aim]

# Extraction
# Every net is priced exactly, as sign-off's extraction does, so that the
# repair on the routed database sees the same slews.
dict set tool_options extract_parasitics {-exact}

# Placement
# The placer takes its default draw. Trials name another in PLACEMENT_DRAW.
if {[info exists ::env(PLACEMENT_DRAW)] && $::env(PLACEMENT_DRAW) ne ""} {
  dict set tool_options global_placement [list -random_seed $::env(PLACEMENT_DRAW)]
}
