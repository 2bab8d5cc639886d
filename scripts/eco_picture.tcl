set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$name.lef
}
set layout_dir $::env(LAYOUT_DIR)
read_def $layout_dir/5_final.def

# the cells that the ECO added, the patch and its repair
set block [ord::get_db_block]
set base [dict create]
set handle [open $::env(BASE_DEF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+- (\S+) (\S+) } $line -> name master]} {
        dict set base [string map {\\ {}} $name] 1
    }
}
close $handle
set xs {}
set ys {}
set added 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $base $name] || [string match {FILLER*} $name]} {
        continue
    }
    incr added
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / 1000.0}]
    lappend ys [expr {$y / 1000.0}]
    gui::highlight_inst [$inst getName] 0
}
puts "eco picture: $added cells marked"
if {$added == 0} {
    error "eco picture: no added cell found"
}

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# the region of the change, with a margin around the added cells
set margin 4.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "eco picture: region $area"
# cells only, with the routing layers off, so that the marked cells stand out
set cells_only $options
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend cells_only -display_option "Layers/$layer false"
}
save_image -area $area -resolution 0.04 {*}$cells_only [file normalize $layout_dir/eco_region.png]
exit
