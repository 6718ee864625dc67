read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
set csv $::env(SPARE_CSV)
file delete -force $csv

set failures {}
set rows {}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  dict incr counts [$master getName]

  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend failures "FAIL $name ([$master getName]): unplaced"
  }

  # Every input is tied, but a flop's clock, which must be driven.
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {$driver eq "NULL"} {
        lappend failures "FAIL $name pin $pin: clock not driven"
      }
      continue
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
      lappend failures "FAIL $name pin $pin: not tied"
    }
  }

  set box [$inst getBBox]
  lappend rows [format "%s,%s,%.3f,%.3f,%s" $name [$master getName] [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [$inst getOrient]]
}
if {![llength $rows]} {
  lappend failures "FAIL $level: no spare cells (no instance named spare_*)"
}

if {[llength $failures]} {
  puts [join $failures \n]
  puts "FAIL spare list $level: [llength $failures] problems in [llength $rows] spare cells, no list written"
  exit 1
}

file mkdir [file dirname $csv]
set stream [open $csv.new w]
puts $stream "instance,master,x_um,y_um,orientation"
puts $stream [join [lsort -dictionary $rows] \n]
close $stream
file rename -force $csv.new $csv
puts "PASS spare list $level: [llength $rows] spare cells in $csv ([join [lmap {name count} $counts {format "%s %d" $name $count}] ", "])"
