# Writes the supply feed points of the M9 straps for the sign-off's IR-drop analysis: each rail
# is fed every 50 um along its straps, whose pitch is 50 um, by three points under a 16 um bump.
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]

set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out {[power]}
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y 25.0} {$y < $die_h} {set y [expr {$y + 50.0}]} {
        foreach offset {-7.0 0.0 7.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: [llength $points] feed points"
}
close $out
