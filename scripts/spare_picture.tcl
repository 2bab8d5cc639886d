set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$name.lef
}
set layout_dir $::env(LAYOUT_DIR)
read_def $layout_dir/5_final.def

# the spares as the spare stage listed them, flops in a colour of their own
set block [ord::get_db_block]
set marked 0
set handle [open $layout_dir/2_spares.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name group kind
    if {[$block findInst $name] eq "NULL"} {
        error "spare picture: $name is not in the layout"
    }
    gui::highlight_inst $name [expr {$kind eq "flop" ? 1 : 0}]
    incr marked
}
close $handle
puts "spare picture: $marked spares marked"
if {$marked == 0} {
    error "spare picture: no spare listed"
}

# cells only, with the routing layers off, so that the marked cells stand out
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option "Layers/$layer false"
}
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -resolution 0.2 {*}$options \
    [file normalize $layout_dir/spares.png]

# the control region, the far end of the replica leg
set points [open $layout_dir/2_spare_points.tsv]
while {[gets $points line] >= 0} {
    if {[regexp {^# grid control pitch \S+ box (\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
        set area [list $x0 $y0 $x1 $y1]
    }
}
close $points
if {![info exists area]} {
    error "spare picture: the points list gives no control region"
}
save_image -area $area -resolution 0.08 {*}$options [file normalize $layout_dir/spares_control.png]
exit
