set prefix [expr {$level eq "top" ? "phy6_" : "phy_"}]

# SLOW WRITE LANE
set path [lindex [find_timing_paths -to [get_ports "${prefix}wdata0\[5\]"] -path_delay max] 0]
set driver [get_cells -of_objects [get_property [lindex [get_property $path points] end-1] pin]]
replace_cell $driver HB4xp67_ASAP7_75t_R

# SLOW READ LANE
set path [lindex [find_timing_paths -from [get_ports "${prefix}rdata1\[3\]"] -path_delay max] 0]
set receiver [get_cells -of_objects [get_property [lindex [get_property $path points] 1] pin]]
replace_cell $receiver HB4xp67_ASAP7_75t_R

# UNTIMED LANES
set_false_path -to [get_ports "${prefix}wdata1\[7\]"]
set_false_path -from [get_ports "${prefix}rseq0\[2\]"]
