# wire length by layer and vias by cut layer of the named nets, from the routed DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$name.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(NET_LAYERS) w]
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net layers: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "net layers: $name has no wire"
    }
    set lengths [dict create]
    set vias [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            if {$previous ne {}} {
                lassign $previous x0 y0
                set length [expr {(abs($x - $x0) + abs($y - $y0)) / $microns}]
                dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
            }
            set previous [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    dict incr vias [$layer getName]
                }
            }
        }
    }
    dict for {layer length} $lengths {
        puts $out "wire\t$name\t$layer\t[format %.3f $length]"
    }
    dict for {layer count} $vias {
        puts $out "via\t$name\t$layer\t$count"
    }
}
close $out
