read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Physical cells carry no logic.
set physical {}
foreach library [[$block getDb] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# The copy lacks the ports that the reference lacks too (the scan outputs, which the RTL ties off).
foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_COPY)
