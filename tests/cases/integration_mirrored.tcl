# Unit 6 mirrored about its vertical axis, in its own place
set inst [[ord::get_db_block] findInst u_unit_6]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setOrigin [expr {[$box xMax]}] [$box yMin]
$inst setPlacementStatus FIRM
puts "case: mirrored u_unit_6 (MY) at ([expr {[[$inst getBBox] xMin] / 1000.0}], [expr {[[$inst getBBox] yMin] / 1000.0}]) um"
