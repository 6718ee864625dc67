set dbu [$block getDbUnitsPerMicron]

# OUTPUT WITHOUT A DELAY
set flop [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}] 0]
set net [[$flop findITerm QN] getNet]
set bterm [odb::dbBTerm_create $net ci_bad_out]
$bterm setIoType OUTPUT

# FLOP OFF ITS ROW AND SUPPLY CUT
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation $x [expr {$y + $dbu / 10}]
[$flop findITerm VDD] disconnect
puts "bad case: [$flop getName] moved and cut from VDD, ci_bad_out added"
