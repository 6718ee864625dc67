read_db $::env(PHY_PORTS_DB)
if {[info exists ::env(PHY_PORTS_EDIT)] && $::env(PHY_PORTS_EDIT) ne ""} {
    source $::env(PHY_PORTS_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance [expr {round(0.01 * $dbu)}]

# Every PHY port must stand right below the partition pin of its own name, whatever other partition
# pins its net reaches.
set checked 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {![regexp {^phy(\d+)_(.+)$} [$bterm getName] -> p pin_name]} continue
    set inst [$block findInst u_part_$p]
    if {$inst eq "NULL"} {
        lappend misplaced "[$bterm getName]: no instance u_part_$p"
        continue
    }
    set iterm [$inst findITerm phy_$pin_name]
    if {$iterm eq "NULL"} {
        lappend misplaced "[$bterm getName]: u_part_$p has no pin phy_$pin_name"
        continue
    }
    lassign [$bterm getFirstPinLocation] found port_x
    lassign [$iterm getAvgXY] found pin_x
    if {abs($port_x - $pin_x) > $tolerance} {
        lappend misplaced [format "%s at x = %.3f um, its pin u_part_%s/phy_%s at %.3f um" [$bterm getName] \
            [expr {$port_x / double($dbu)}] $p $pin_name [expr {$pin_x / double($dbu)}]]
    }
    incr checked
}
foreach line $misplaced {
    puts "FAIL $line"
}
if {$checked == 0} {
    puts "FAIL no PHY ports found"
    exit 1
}
if {[llength $misplaced]} {
    puts "FAIL PHY ports: [llength $misplaced] of $checked not below their partition pin"
    exit 1
}
puts "PASS PHY ports: all $checked below their partition pin"
