
# REPAIR SCOPE
# Appended to the functional constraints for the flow's repair alone. Through the partition's
# timing views the write lanes miss their window at the top by the clock path that data and
# forwarded clock share inside the partition, which a view cannot credit, so repair can never
# close them and spends its buffers trying. The lanes are judged flat across both levels instead.
set_false_path -to [get_ports {phy*_wdata* phy*_wvalid*}]
