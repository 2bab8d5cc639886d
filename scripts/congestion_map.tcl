foreach name {LAYOUT_DIR CONGESTION_TABLE} {
    if {![info exists ::env($name)]} {
        error "congestion map: $name is not set"
    }
}
set def_file $::env(LAYOUT_DIR)/3_cts.def
set table_file $::env(CONGESTION_TABLE)
if {![file isfile $def_file]} {
    error "congestion map: missing file $def_file"
}

# kit views, with one timing corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$name.lef
}
read_def $def_file
source $platform/setRC.tcl

# the router finds clock nets through the clocks, so they keep to their own layers as in the route stage
set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# the route stage's global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file [file rootname $table_file].rpt

# gcells that hold standard-cell rows, by their centres
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set lines [expr {[llength $ys] - 1}]
set in_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set j 0} {$j < $lines} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                dict set in_rows $i,$j 1
            }
        }
    }
}

# usage and capacity by direction
# the router counts blocked tracks and the adjustment's share as used, so usage equal to capacity
# leaves no track free for global routing
set horizontal {}
set vertical {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal $layer
    } else {
        lappend vertical $layer
    }
}
set table [open $table_file w]
puts $table "# global route of $def_file"
puts $table [join {x0 y0 x1 y1 horizontal_usage horizontal_capacity vertical_usage vertical_capacity rows} "\t"]
set over {horizontal 0 vertical 0}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set figures {}
        foreach direction {horizontal vertical} {
            set usage 0
            set capacity 0
            foreach layer [set $direction] {
                set usage [expr {$usage + int([$grid getUsage $layer $i $j])}]
                set capacity [expr {$capacity + int([$grid getCapacity $layer $i $j])}]
            }
            if {$usage > $capacity} {
                dict incr over $direction
            }
            lappend figures $usage $capacity
        }
        set box {}
        foreach value [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]] {
            lappend box [format %.3f [expr {$value / $microns}]]
        }
        puts $table [join [concat $box $figures [dict exists $in_rows $i,$j]] "\t"]
    }
}
close $table
puts "congestion map: $columns x $lines gcells, over capacity [dict get $over horizontal] horizontal and [dict get $over vertical] vertical"
