# Unit 2 moved one site east, off the M5 tracks
set inst [[ord::get_db_block] findInst u_unit_2]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM
puts "case: moved u_unit_2 by one site (0.054 um)"
