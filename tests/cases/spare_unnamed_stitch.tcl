# Spare flip-flop without its spare_* name, which stops the stitch

# Find a scan register to share its site
set block [ord::get_db_block]
set db [ord::get_db]
set site ""
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set site $inst
        break
    }
}
lassign [$site getLocation] x y

# Add the flip-flop with its tie cells, clock and scan pins tied
set zero [odb::dbNet_create $block cluster_99_zero]
set one [odb::dbNet_create $block cluster_99_one]
set tielo [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] cluster_99_tielo]
set tiehi [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] cluster_99_tiehi]
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] cluster_99_flop_0]
[$tielo findITerm L] connect $zero
[$tiehi findITerm H] connect $one
foreach pin {CLK D SI} {
    [$flop findITerm $pin] connect $zero
}
[$flop findITerm SE] connect $one
foreach inst [list $tielo $tiehi $flop] {
    $inst setOrient [$site getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "case: added [$flop getName] with its clock tied low, on the site of [$site getName]"
