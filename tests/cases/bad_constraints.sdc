# A false path from a port that the partition does not have.
set_false_path -from [get_ports phy_no_such_lane]
