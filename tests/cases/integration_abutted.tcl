# Units abutted at their own width
set block [ord::get_db_block]
set first [$block findInst u_unit_0]
lassign [$first getOrigin] x y
set width [[$first getMaster] getWidth]
for {set i 0} {$i < 8} {incr i} {
    set inst [$block findInst u_unit_$i]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $i * $width}] $y
    $inst setPlacementStatus FIRM
}
puts "case: units abutted at a pitch of [expr {double($width) / 1000}] um"
