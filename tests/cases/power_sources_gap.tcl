# A 20 um gap in the easternmost VSS strap on M9, across the second bump row.
set dbu [$block getDbUnitsPerMicron]
set strap {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && ($strap eq "" || [$wire xMin] > [$strap xMin])} {
      set strap $wire
    }
  }
}
set gap_low [expr {[[$block getDieArea] yMin] + 65 * $dbu}]
set gap_high [expr {$gap_low + 20 * $dbu}]
set swire [$strap getSWire]
set layer [$strap getTechLayer]
lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x1 y1 x2 y2
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $layer $x1 $y1 $x2 $gap_low STRIPE
odb::dbSBox_create $swire $layer $x1 $gap_high $x2 $y2 STRIPE
puts [format "bad case: VSS strap at x = %.3f um cut from y = %.1f to %.1f um" \
  [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {$gap_low / double($dbu)}] [expr {$gap_high / double($dbu)}]]
