set block [ord::get_db_block]
set read_prefix [expr {$level eq "top" ? "phy3_" : "phy_"}]
set write_prefix [expr {$level eq "top" ? "phy5_" : "phy_"}]
set write_clock [expr {$level eq "top" ? "clk_wfwd5_0" : "clk_wfwd0"}]

# MISSING READ GROUP
set names {}
foreach port [get_ports "${read_prefix}rdata1* ${read_prefix}redge1* ${read_prefix}rseq1* ${read_prefix}rdie1* ${read_prefix}rvalid1"] {
    lappend names [get_full_name $port]
}
foreach name $names {
    odb::dbBTerm_destroy [$block findBTerm $name]
}
puts "removed [llength $names] ports of ${read_prefix}read1"

# EXTRA WRITE LANE
# A second port on the net of wdata0[5], timed as the group's other lanes.
set net [[$block findBTerm "${write_prefix}wdata0\[5\]"] getNet]
set extra [odb::dbBTerm_create $net "${write_prefix}wdata0\[64\]"]
$extra setIoType OUTPUT
set_output_delay -clock $write_clock -max -30 [get_ports "${write_prefix}wdata0\[64\]"]
set_output_delay -clock $write_clock -min 30 [get_ports "${write_prefix}wdata0\[64\]"]
