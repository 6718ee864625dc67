# Hold is repaired with both modes loaded. In shift the scan clock reaches every tree through
# the root muxes, and inputs and chains count from its mean arrival, so paths that are long
# enough in functional mode can miss there. The functional mode stays the mode of commands,
# and the only one that the stage's SDC keeps.
set ::clock_tree_built 1

# FUNCTIONAL MODE
# The first mode that is named replaces the flow's own, constraints included.
set_mode func
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]

# SHIFT MODE
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
