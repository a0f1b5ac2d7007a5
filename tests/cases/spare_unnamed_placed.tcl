# Spare flip-flop left without its spare_* name

# Rename a spare flip-flop if the database has one
set renamed ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_flop_(\d+)$} [$inst getName] -> cluster index]} {
        set renamed [$inst getName]
        $inst rename "cluster_${cluster}_flop_$index"
        puts "case: renamed $renamed to [$inst getName]"
        break
    }
}

# Otherwise add one with its tie cells, on the site of a scan register
if {$renamed eq ""} {
    set site ""
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            set site $inst
            break
        }
    }
    lassign [$site getLocation] x y
    set zero [odb::dbNet_create $block cluster_99_zero]
    set one [odb::dbNet_create $block cluster_99_one]
    set tielo [odb::dbInst_create $block [$placed_db findMaster TIELOx1_ASAP7_75t_R] cluster_99_tielo]
    set tiehi [odb::dbInst_create $block [$placed_db findMaster TIEHIx1_ASAP7_75t_R] cluster_99_tiehi]
    set flop [odb::dbInst_create $block [$placed_db findMaster SDFHx1_ASAP7_75t_R] cluster_99_flop_0]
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
}
