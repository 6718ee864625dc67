# ECO PROCEDURES
# Sourced by the ECO stages of the partition and the top, which edit a routed database.
set ::eco_flow_dir [file dirname [file normalize [info script]]]

# EXTRACTED WIRES
# The router's own extraction put the resistive trunk nets up to 37 ps early at FF against the
# sign-off's, so the wires are extracted as the sign-off does, from a DEF of the database, by
# flow/common/extract.tcl in the open timer. One set of rules serves every corner.
proc ::eco_extract {name} {
  set def $::env(REPORTS_DIR)/$name.def
  set spef $::env(REPORTS_DIR)/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACT_EXE) -no_splash -no_init -threads $::env(NUM_CORES) \
    -exit $::eco_flow_dir/extract.tcl > $::env(REPORTS_DIR)/$name.extract.log 2>@1
  file delete $def
  read_spef -name $name $spef
  foreach scene {slow fast shift_slow shift_fast} {
    if {$scene in [lmap known [sta::scenes] { $known name }]} {
      read_spef -corner $scene $spef
    }
  }
}

# EDITS ON THE ROUTED DATABASE
# Tap buffers, hold cells and resized cells go in by placement alone. The nets whose pins they touch
# lose their wires and are routed again around the rest.
proc ::eco_begin {} {
  set ::before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
}

proc ::eco_route {name} {
  detailed_placement
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getName]
    if {[dict exists $::before $cell] && [dict get $::before $cell] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 961 "$name: [dict size $touched] nets lose their wires for the ECO route."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1
}

# Gives a cell another master, keeping its don't-touch mark
proc ::swap_master {cell inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $master
  $inst setDoNotTouch $held
}

