set layout_dir $::env(LAYOUT_DIR)
set view_corner $::env(VIEW_CORNER)
if {$view_corner ni {slow fast}} {
    error "views: VIEW_CORNER is $view_corner, not slow or fast"
}

# one corner a session, because with both loaded the fast model took the slow corner's minimum period
set corners [list $view_corner]
set stage_input $layout_dir/5_final.odb
source flow/setup.tcl
source $::env(LAYOUT_HOOK)
set other_tag [dict get {slow FF fast SS} $view_corner]
if {[llength [get_libs -quiet *_${other_tag}_*]] > 0} {
    error "views: the $view_corner session holds libraries of the other corner"
}
set ::clock_tree_built 1

# routed parasitics of the final stage
set spef $layout_dir/5_final.spef
if {![file exists $spef]} {
    error "views: no $spef"
}
read_spef $spef

# the model's constraints leave the inputs undriven, since write_timing_model
# adds the driving cell's delay to every arc
set view_dir $layout_dir/views
file mkdir $view_dir
set source [open constraints/func.sdc]
set model_sdc $layout_dir/views_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc

# timing model of this corner
report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $view_corner -library_name asv_top_$view_corner -cell_name asv_top \
    $view_dir/asv_top_$view_corner.lib

# views that do not depend on the corner
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/asv_top_box.lef

    # the blockages cover the bounding box, notch and all, so each is cut
    # down to the rectangles of the outline to leave the notch to the DSP
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set points [[$block getDieAreaPolygon] getPoints]
    set box [$block getDieArea]
    set box_microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $microns}}]
    set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set outline {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
            lassign $first x0 y0
            lassign $second x1 y1
            if {$x0 == $x1 && ($y0 - $middle) * ($y1 - $middle) < 0} {
                lappend crossings $x0
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend outline [lmap value [list $left $bottom $right $top] {expr {$value / $microns}}]
        }
    }

    set source [open $view_dir/asv_top_box.lef]
    set target [open $view_dir/asv_top_cover.lef w]
    set cut 0
    foreach line [split [string trimright [read $source] "\n"] "\n"] {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set same 1
            foreach value [list $x0 $y0 $x1 $y1] reference $box_microns {
                if {abs($value - $reference) > 0.0005} {
                    set same 0
                }
            }
            if {$same} {
                foreach rectangle $outline {
                    puts $target "${indent}RECT  [join [lmap value $rectangle {format %.3f $value}] { }] ;"
                }
                incr cut
                continue
            }
        }
        puts $target $line
    }
    close $source
    close $target
    file delete $view_dir/asv_top_box.lef
    if {$cut == 0} {
        error "views: the abstract has no blockage over the bounding box to cut"
    }
    puts "views: [llength $outline] rectangles of the outline stand for $cut blockages of the bounding box"

    # the drawn shapes, from which the abstract takes the bands beside the notch edges
    write_abstract_lef -bloat_factor 0 $view_dir/asv_top_drawn.lef

    # fill, decap and tap cells have no signal pin and stay out of the netlist
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins == 0} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $view_dir/asv_top.v
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/$mode.sdc
        write_sdc -mode $mode $view_dir/asv_top_$mode.sdc
    }
}
