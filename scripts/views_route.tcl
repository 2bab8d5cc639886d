set platform $::env(FLOW_HOME)/platforms/asap7
set work_dir $::env(READBACK_DIR)
file mkdir $work_dir

# the block as a macro from its abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_verilog tests/cases/readback/asv_top_wrapper.v
link_design asv_top_wrapper

# A 51.84 um margin is a whole number of tracks on every layer and of sites, so the
# block's pins stay on the tracks that the block was routed on.
set margin 51.84
set master [[ord::get_db] findMaster asv_top]
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set block_width [expr {[$master getWidth] / $microns}]
set block_height [expr {[$master getHeight] / $microns}]
set wrapper_width [expr {$block_width + 2 * $margin}]
set wrapper_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $wrapper_width $wrapper_height] \
    -core_area [list 1.08 1.08 [expr {$wrapper_width - 1.08}] [expr {$wrapper_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# macro and pins
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0

# Each group of the wrapper's pins faces the block's edge that holds its pins, so no
# wire has to pass the block, which is obstructed on every layer.
source flow/floorplan_settings.tcl
set notch_bottom [expr {$margin + $replica_height}]
set notch_left [expr {$margin + $capture_width}]
set notch_right [expr {$margin + $replica_width}]
set_io_pin_constraint -pin_names {cap_clk cap_rst_n cap_valid cap_data[*] cap_phase} \
    -region right:[expr {$notch_bottom + 1.0}]-[expr {$wrapper_height - 2.0}]
set_io_pin_constraint -pin_names {coef_data[*] coef_valid coef_ready} \
    -region top:[expr {$notch_left + 1.0}]-[expr {$notch_right - 1.0}]
set_io_pin_constraint -pin_names {hclk hresetn hsel htrans hwrite hsize hready haddr hwdata hrdata hreadyout hresp
        scan_en scan_mode scan_in scan_out} \
    -region right:[expr {$margin - 1.0}]-[expr {$notch_bottom - 1.0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region bottom:[expr {$margin}]-[expr {$notch_right}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 0.2

# routes
global_route -congestion_report_file $work_dir/congestion.rpt
detailed_route -output_drc $work_dir/route_drc.rpt -droute_end_iter 64
write_def $work_dir/wrapper.def

# results
set report [open $work_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report

set nets 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "views route: $nets nets, [llength $unrouted] unrouted, $markers router violations"
if {[llength $unrouted]} {
    puts "views route: unrouted [lrange $unrouted 0 9]"
}
if {$nets == 0 || [llength $unrouted] || $markers} {
    error "views route: the wrapper did not route clean"
}
