# Unit 4 moved 40 um west, into unit 3
set inst [[ord::get_db_block] findInst u_unit_4]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 40 * 1000}] $y
$inst setPlacementStatus FIRM
puts "case: moved u_unit_4 40 um west"
