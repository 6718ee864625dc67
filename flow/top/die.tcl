source $::env(TOP_FLOW_DIR)/plan.tcl

# DIE FROM THE PARTITION'S SIZE
set die "0 0 [::plan::get die_w] [::plan::get die_h]"
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $die
puts "Die $die um: partition [::plan::get part_w] x [::plan::get part_h] um, pitch [::plan::get pitch] um,\
  channel [format %.3f [::plan::get channel]] um"
