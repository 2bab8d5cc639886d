# The tree builder places each clock's root buffer at the middle of its sinks, up to 90 um from
# the pin. The root is moved beside the pin and sized for the longer wire behind it, so that the
# port's net is a short wire to one input pin whatever drives the port.
proc move_clock_roots {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set roots {}
    foreach port {core_clk cap_clk hclk} {
        set bterm [$block findBTerm $port]
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} {
            error "clock ports: $port drives [llength $loads] pins"
        }
        set root [[lindex $loads 0] getInst]
        $root swapMaster $master

        # inside the core, straight in from the pin
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
        set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        lappend roots $root
    }
    return $roots
}

# after legalization the roots stay where they are, and repair leaves them alone
proc hold_clock_roots {roots} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach root $roots {
        $root setPlacementStatus FIRM
        set_dont_touch [get_cells [$root getName]]
        set location [$root getLocation]
        puts [format "clock ports: root %s at %.2f %.2f" [$root getName] \
                  [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    }
}

# With its root at the pin, cap_clk reaches the write group's buffers later than the group's
# offset allows, because the root also drives the whole tree. The tree's first level is put
# behind a buffer of its own, which lightens the root and makes the registers later.
proc delay_clock_tree {clock master_name} {
    set block [ord::get_db_block]
    set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    set tree_pins {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend tree_pins [get_pins [[$iterm getInst] getName]/A]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$root getLocation] x y
    set delay [insert_buffer -buffer_cell $master_name -load_pins $tree_pins -buffer_name ${clock}_tree_delay \
                   -net_name ${clock}_tree_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set_dont_touch $delay
    puts "clock ports: [llength $tree_pins] first-level buffers of $clock behind [get_full_name $delay]"
    return [get_full_name $delay]
}

# the delay buffer's size that brings the write group nearest its offset
proc size_tree_delay {name masters group clock offset} {
    set inst [[ord::get_db_block] findInst $name]
    unset_dont_touch [get_cells $name]
    size_to_target $inst $masters $offset [list group_offset $group $clock]
    set_dont_touch [get_cells $name]
}

proc group_offset {group clock} {
    expr {[group_midrange $group $clock] - [mean_clock_arrival $clock slow]}
}
