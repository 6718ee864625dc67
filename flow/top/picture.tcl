foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# PICTURE
# Cells, macros, blockages, regions and pins; the supply grid and the wires are left out.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Misc/Regions true} -display_option {Instances/StdCells/* true} -display_option {Misc/Instances/Names false} \
  $::env(TOP_IMAGE)
