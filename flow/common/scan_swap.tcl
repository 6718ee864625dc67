set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$master getName]

    # DFFHQNx<n> and DFFLQNx<n> map to SDFHx<n> and SDFLx<n> of the same threshold voltage.
    # Both have only QN, with the same polarity in functional mode.
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive flavor]} {
        if {![string match SDF* $name]} {
            lappend without_twin "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_$flavor"]

    # The twin keeps the name, place and nets of the flop. Its scan input stays open until
    # the chains are stitched after global placement.

    set instance_name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 910 "Scan swap: $swapped flip-flops now scan flip-flops, [llength $without_twin] without a scan twin."
foreach name $without_twin {
    utl::info FLW 911 "No scan twin: $name"
}
