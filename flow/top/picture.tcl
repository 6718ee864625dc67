foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# The straps would hide everything else: they are taken out of this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# WHOLE STRIP
# Macros, regions and the clock's routed wires: the trunks, the taps and the trees behind them.
save_image -width 1600 -display_option {Nets/Signal false} -display_option {Misc/Regions true} \
  -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} $::env(TOP_IMAGE)

# DETAIL
# Cells and every routed wire around the middle of the strip, where the root, the hubs' trunk nodes
# and the partitions' clock pins meet.
save_image -width 1200 -area {560 60 760 210} -display_option {Misc/Instances/Names false} \
  -display_option {Instances/Physical/* false} $::env(TOP_DETAIL_IMAGE)
