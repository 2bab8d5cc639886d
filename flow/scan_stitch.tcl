# stitch the scan flops into eight chains by location, each within one clock domain
set block [ord::get_db_block]
set chain_clock {core_clk core_clk core_clk core_clk core_clk core_clk cap_clk hclk}

proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# flops by domain; a synchronizer's first stage travels with the stage behind it
dict set domain core_clk {}
dict set domain cap_clk {}
dict set domain hclk {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain $root]} {
        error "scan: [$inst getName] has no known clock ($root)"
    }
    if {[regexp {^(.*\.stage1(\[[0-9]+\])?)\$} [$inst getName] -> key]} {
        dict set first_stages $key $inst
        continue
    }
    dict lappend domain $root $inst
}

# a synchronizer's first stage goes right before its second stage (stage2, or reset in a reset synchronizer)
proc first_stage_of {first_stages inst} {
    if {![regexp {^(.*)\.(stage2|reset)(\[[0-9]+\])?\$} [$inst getName] -> path stage bit]} {
        return ""
    }
    set key "$path.stage1$bit"
    if {[dict exists $first_stages $key]} {
        return [dict get $first_stages $key]
    }
    return ""
}

# serpentine order over rows of 10 um
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / 10000}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
foreach clock {core_clk cap_clk hclk} {
    set ordered {}
    foreach inst [serpentine [dict get $domain $clock]] {
        set first [first_stage_of $first_stages $inst]
        if {$first ne ""} {
            lappend ordered $first
        }
        lappend ordered $inst
    }
    set count [llength [lsearch -all $chain_clock $clock]]
    set length [expr {([llength $ordered] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        lappend chains [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength [concat {*}$chains]] != $scan_flops} {
    error "scan: [llength [concat {*}$chains]] of $scan_flops scan flops are in a chain"
}

# Synthesis drives the tied-off scan outputs through a buffer from a shared tie net, so once a
# chain takes the port, the buffer and tie that drive nothing else are removed.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength $drivers] != 1} {
            return
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match TIE* $master]} {
            return
        }
        set next "NULL"
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# connect scan_in to the first flop, each QN to the next SI, the last QN to scan_out
set number 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set input [$scan_in getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in_$number"]
        $scan_in connect $input
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $input
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $output
        }
        set input $output
    }
    set last [lindex $chain end]
    if {[string match *stage1* [$last getName]]} {
        error "scan: chain $number ends on a synchronizer's first stage"
    }
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead_drivers $tied
    $scan_out connect $input
    puts "scan: chain $number on [lindex $chain_clock $number] holds [llength $chain] flops"
    incr number
}
