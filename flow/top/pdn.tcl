# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the cells; M6 to M9 cross the partitions, whose supply pins are on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The analysis draws a partition's current at the middle row of its supply pins, 0.12 um M5
# with two cuts onto each M6 strap, so that one crossing near the middle carries most of a pin's
# current. The M6 pairs keep one pair just above that row, and one more pair lies just below it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcal_part"} {
    set part_box [$inst getBBox]
    break
  }
}
set middle [expr {(([$part_box yMin] + [$part_box yMax]) / 2.0 - [$core yMin]) / $dbu}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {fmod($middle + 0.513, 5.4)}] \
  -starts_with GROUND
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$middle - 0.884}] \
  -starts_with GROUND -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# M8 repeats four times in a bump pitch, so that every bump row lies on a VDD strap with a VSS
# strap 6.25 um to either side.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 6.25 -starts_with GROUND

# M9 BUMP COLUMNS
# Each rail has a bump every 50 um, the two rails 25 um apart, and the columns are centred on the
# die. Under each 16 um pad lie four straps of its rail, which the feed points land on.
set core_width [expr {[$core dx] / double($dbu)}]
set bump_pitch 50.0
set pad_width 16.0
set columns [expr {int(($core_width - $pad_width) / ($bump_pitch / 2)) + 1}]
set first_column [expr {($core_width - ($columns - 1) * $bump_pitch / 2) / 2}]
foreach net {VDD VSS} start [list $first_column [expr {$first_column + $bump_pitch / 2}]] \
    count [list [expr {($columns + 1) / 2}] [expr {$columns / 2}]] {
  foreach shift {-6.75 -2.25 2.25 6.75} {
    add_pdn_stripe -grid top -layer M9 -nets $net -width 2.0 -pitch $bump_pitch \
      -offset [expr {$start + $shift}] -number_of_straps $count
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partition -macro -cells tcal_part -voltage_domains CORE -halo {1 0 1 0}
add_pdn_connect -grid partition -layers {M5 M6}

# SRAMS
# Their supply pins run across them on M4, so M5 straps over each SRAM join them to the M6 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 0 2 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
