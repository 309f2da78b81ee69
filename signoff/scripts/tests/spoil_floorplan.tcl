# Deliberately bad input for floorplan_check: one macro unmirrored, one reserved M7 track freed,
# and the first scan flop of chain 0 hung on scan_in[1] as well.
# SPOIL_IN=placed.odb SPOIL_OUT=spoiled.odb openroad -no_init -exit spoil_floorplan.tcl
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[regexp {gen_pair\\?\[0\\?\].*u_ram0} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "unmirrored [$inst getName]"
        break
    }
}

set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
        puts "freed one reserved M7 track"
        break
    }
}

# Chain 0 loses its head and scan_in[1] feeds two flops
set first ""
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
}
if {$first ne ""} {
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect [[$block findBTerm {scan_in[1]}] getNet]
    puts "moved [$first getName] onto scan_in\[1\]"
}
write_db $::env(SPOIL_OUT)
