# Cells that a step adds (tree, repair and hold buffers) belong to no group, and the placer keeps
# them out of every region. Each is given the region it was put in, so legalization leaves it
# beside its loads instead of pushing it into a channel.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] || [$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined added cells joined the region they lie in"
}

# The regions serve global placement. The tree builder and the repairs put their cells legally
# outside every region, so the regions go before the tree and the cells already placed stay.
proc remove_regions {} {
    set block [ord::get_db_block]
    set count 0
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr count
    }
    puts "regions: $count removed"
}
