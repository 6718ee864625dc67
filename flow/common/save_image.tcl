read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The straps would hide the cells: they are taken out of this session's copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# The core alone: the markers of the 1,100 ports would cover the cells at this size.
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) -display_option {Nets/Signal false} $::env(IMAGE_PNG)
