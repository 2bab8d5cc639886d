source [file join [file dirname [file normalize [info script]]] floorplan_settings.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/$capture_master.lef
read_lef $platform/lef/$log_master.lef

foreach vt {RVT LVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$capture_master.lib
read_liberty $platform/lib/NLDM/$log_master.lib
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# netlist and constraints
read_verilog $::env(NETLIST)
link_design asv_top
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  read_sdc $::env(SDC_FILE)
}
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis in this session.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# the L
# OpenROAD takes a polygon die, so the notch is outside the die and needs no blockage.
set right [expr {$replica_width - $core_margin}]
set top [expr {$die_height - $core_margin}]
set notch_x [expr {$capture_width - $core_margin}]
set notch_y [expr {$replica_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $replica_width 0 $replica_width $replica_height \
               $capture_width $replica_height $capture_width $die_height 0 $die_height] \
  -core_area [list $core_margin $core_margin $right $core_margin $right $notch_y \
                $notch_x $notch_y $notch_x $top $core_margin $top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# rows end on whole sites, so the core's top and right edges are read back
set core_box [$block getCoreArea]
set right [expr {[$core_box xMax] / double($dbu)}]
set top [expr {[$core_box yMax] / double($dbu)}]

proc bracket_indexes {name} {
  set indexes {}
  foreach {match index} [regexp -all -inline {\[([0-9]+)\\?\]} $name] {
    lappend indexes $index
  }
  return $indexes
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# capture macros
# Macro m of bank 0 and of bank 1 share write data, so they face each other across one channel:
# the bank 1 macro is mirrored (MY) on the left with its pins on its right edge.
set capture_macros [instances_of $capture_master]
if {[llength $capture_macros] != 16} {
  error "expected 16 $capture_master instances, found [llength $capture_macros]"
}
set master [[lindex $capture_macros 0] getMaster]
set capture_macro_width [expr {[$master getWidth] / double($dbu)}]
set capture_macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $capture_macro_width + $capture_channel + $capture_pair_gap}]
# macro pins sit on the M4 tracks, so the top row is rounded down to their pitch to stay in the core
set m4_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
set capture_top_row_y [expr {floor(($top - $capture_macro_height) / $m4_pitch) * $m4_pitch}]
set capture_bottom_row_y [expr {$capture_top_row_y - $capture_row_gap - $capture_macro_height}]
# A pin column centred on an M5 track draws the router into a via whose M4 landing reaches the
# macro's supply stripes, so each macro is shifted to put its pin column midway between tracks.
set m5_grid [$block findTrackGrid [[$block getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
proc between_tracks {x pin_offset} {
  global m5_origin m5_step dbu
  set centre [expr {round(($x + $pin_offset) * $dbu)}]
  set target [expr {$m5_origin + $m5_step / 2 + round(($centre - $m5_origin - $m5_step / 2) / double($m5_step)) * $m5_step}]
  return [expr {$x + ($target - $centre) / double($dbu)}]
}
set pin_half_width 0.012
foreach inst $capture_macros {
  lassign [lrange [bracket_indexes [$inst getName]] end-1 end] bank macro
  set pair_x [expr {$core_margin + ($macro % 4) * $pair_width}]
  set y [expr {$macro < 4 ? $capture_bottom_row_y : $capture_top_row_y}]
  if {$bank == 1} {
    place_at $inst [between_tracks $pair_x [expr {$capture_macro_width - $pin_half_width}]] $y MY
  } else {
    set x [expr {$pair_x + $capture_macro_width + $capture_channel}]
    place_at $inst [between_tracks $x $pin_half_width] $y R0
  }
}

# trial-log macros
set log_macros [instances_of $log_master]
if {[llength $log_macros] != 4} {
  error "expected 4 $log_master instances, found [llength $log_macros]"
}
set master [[lindex $log_macros 0] getMaster]
set log_macro_width [expr {[$master getWidth] / double($dbu)}]
set log_macro_height [expr {[$master getHeight] / double($dbu)}]
set log_right_x [expr {$right - $log_edge_strip - $log_macro_width}]
set log_left_x [expr {$log_right_x - $log_channel - $log_macro_width}]
# pins on M4 tracks, the first pin row is 60 nm above the macro's edge
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
proc on_m4_tracks {y} {
  global m4_origin m4_step dbu
  set pin [expr {round(($y + 0.06) * $dbu)}]
  set steps [expr {int(ceil(($pin - $m4_origin) / double($m4_step)))}]
  return [expr {$y + ($m4_origin + $steps * $m4_step - $pin) / double($dbu)}]
}
foreach inst $log_macros {
  set index [lindex [bracket_indexes [$inst getName]] end]
  set y [on_m4_tracks [expr {$core_margin + ($index % 2) * ($log_macro_height + $log_row_gap)}]]
  if {$index < 2} {
    place_at $inst [between_tracks $log_left_x [expr {$log_macro_width - $pin_half_width}]] $y MY
  } else {
    place_at $inst [between_tracks $log_right_x $pin_half_width] $y R0
  }
}

# pin columns
# Over the macros M5 is free, and a via dropped there reaches a pin from inside, where its M4
# landing meets the macro's supply stripes. M5 is blocked over each pin column, so pins are
# entered on M4 from outside the macro.
set pin_column_inside 0.15
set pin_column_outside 0.03
foreach inst [concat $capture_macros $log_macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - round($pin_column_inside * $dbu)}]
    set x1 [expr {[$box xMax] + round($pin_column_outside * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round($pin_column_outside * $dbu)}]
    set x1 [expr {[$box xMin] + round($pin_column_inside * $dbu)}]
  }
  odb::dbObstruction_create $block [[$block getTech] findLayer M5] $x0 [$box yMin] $x1 [$box yMax]
}

# taps
# Taps also end every row, so the short rows in the macro channels get one at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# placement regions
# The placer keeps every cell that belongs to no region out of all regions, clock and repair
# buffers included, so the regions are sized from their contents and channels are left between them.
# Synthesis names only registers by their module: the unnamed cells join groups in waves outward
# from the registers, each the group that most of its neighbours in the last wave belong to,
# over nets of small fanout.
set owner [dict create]
set wave {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $replica_pattern $name -> index]} {
    set group replica_$index
  } elseif {[regexp $far_end_pattern $name]} {
    set group far_end
  } elseif {[regexp $anonymous_pattern $name]} {
    continue
  } else {
    set group {}
  }
  dict set owner $inst $group
  if {$group ne ""} {
    lappend wave $inst
  }
}
while {[llength $wave] > 0} {
  set votes [dict create]
  foreach inst $wave {
    set group [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $region_fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![dict exists $owner $neighbour] && [regexp $anonymous_pattern [$neighbour getName]]} {
          set count [expr {[dict exists $votes $neighbour $group] ? [dict get $votes $neighbour $group] : 0}]
          dict set votes $neighbour $group [incr count]
        }
      }
    }
  }
  set wave {}
  dict for {inst count} $votes {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    dict set owner $inst $best
    lappend wave $inst
  }
}

set members [dict create]
set member_area [dict create]
dict for {inst group} $owner {
  if {$group eq ""} {
    continue
  }
  dict lappend members $group $inst
  if {![dict exists $member_area $group]} {
    dict set member_area $group 0.0
  }
  dict set member_area $group [expr {[dict get $member_area $group] + [[$inst getMaster] getArea]}]
}
set replica_count 0
while {[dict exists $members replica_$replica_count]} {
  incr replica_count
}
if {$replica_count < 2 || $replica_count > 5 || [dict size $members] != $replica_count + 1} {
  error "expected replicas 0 to R-1 (R from 2 to 5) and the far-end units, found groups [dict keys $members]"
}

proc guide_region {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# far end first: the trial-log block, widened westward where its own free rows are too few
# A spine along the top of the replica leg stays outside every region for the broadcast
# registers, buffers and the wires that turn the corner.
set region_top [expr {$notch_y - $region_spine}]
set leg_height [expr {$region_top - $core_margin}]
set area_unit [expr {double($dbu) * $dbu}]
set log_block_x [expr {$log_left_x - $macro_halo_x}]
set log_block_free [expr {($right - $log_block_x) * $leg_height
                          - 4 * ($log_macro_width + 2 * $macro_halo_x) * ($log_macro_height + 2 * $macro_halo_y)}]
set far_end_need [expr {[dict get $member_area far_end] / $area_unit / $region_density - $log_block_free}]
set far_end_x [expr {$log_block_x - max(0.0, $far_end_need) / $leg_height}]
set region_boxes [dict create far_end [list $far_end_x $core_margin $right $region_top]]

# replicas in order from the corner, with equal channels behind each
set widths {}
for {set index 0} {$index < $replica_count} {incr index} {
  lappend widths [expr {[dict get $member_area replica_$index] / $area_unit / $region_density / $leg_height}]
}
set channel [expr {($far_end_x - $core_margin - [tcl::mathop::+ {*}$widths]) / $replica_count}]
if {$channel < $region_channel_min} {
  error [format "replica leg too short: channels of %.2f um between replica regions, %.2f wanted" \
           $channel $region_channel_min]
}
set x $core_margin
for {set index 0} {$index < $replica_count} {incr index} {
  set width [lindex $widths $index]
  dict set region_boxes replica_$index [list $x $core_margin [expr {$x + $width}] $region_top]
  set x [expr {$x + $width + $channel}]
}

dict for {name box} $region_boxes {
  guide_region $name $box [dict get $members $name]
  puts [format "region %-10s x %6.2f to %6.2f  %6d cells  %8.1f um2" $name [lindex $box 0] [lindex $box 2] \
          [llength [dict get $members $name]] [expr {[dict get $member_area $name] / $area_unit}]]
}
puts [format "channels between replica regions %.2f um" $channel]

# starting utilization of each leg, counting cells of no region in the capture leg
set leg_used [dict create capture 0.0 replica 0.0]
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getArea] / $area_unit}]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set leg [expr {[$box yMin] >= $replica_height * $dbu ? "capture" : "replica"}]
  } elseif {[dict exists $owner $inst] && [dict get $owner $inst] ne ""} {
    set leg replica
  } else {
    set leg capture
  }
  dict set leg_used $leg [expr {[dict get $leg_used $leg] + $area}]
}
set capture_area [expr {$capture_width * $capture_height}]
set replica_area [expr {$replica_width * $replica_height}]
puts [format "starting utilization: capture leg %.1f %%, replica leg %.1f %%, whole L %.1f %%" \
        [expr {100 * [dict get $leg_used capture] / $capture_area}] \
        [expr {100 * [dict get $leg_used replica] / $replica_area}] \
        [expr {100 * ([dict get $leg_used capture] + [dict get $leg_used replica]) / ($capture_area + $replica_area)}]]
foreach {leg leg_area} [list capture $capture_area replica $replica_area] {
  set share [expr {[dict get $leg_used $leg] / $leg_area}]
  if {abs($share - $utilization_target) > $utilization_tolerance} {
    error [format "%s leg starts at %.1f %%, outside %g +- %g %%" $leg [expr {100 * $share}] \
             [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The macro grid stops short of the cut rows, or the rails beside a macro lose their vias up.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $capture_master $log_master] \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# pins
# place_pin neither snaps to tracks nor keeps the shape inside a notch edge, so both are done here.
proc track_position {layer_name axis value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc place_edge_pins {ports edge position inward span layers {inset 0.0}} {
  global pin_length
  lassign $span low high
  set step [expr {($high - $low) / [llength $ports]}]
  set depth [expr {$position + $inward * ($pin_length / 2 + $inset)}]
  set placed {}
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[[ord::get_db_block] getTech] findLayer $layer] getWidth] / 1000.0}]
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "vertical"} {
      set location [list $depth [track_position $layer y $along]]
      set size [list $pin_length $width]
    } else {
      set location [list [track_position $layer x $along] $depth]
      set size [list $width $pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    lappend placed [list $port $layer]
    incr index
  }
  return $placed
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The capture controls sit between the two halves of the data bus, so cap_clk enters mid-edge.
set capture_ports [concat [lrange [bus cap_data 512] 0 255] cap_valid [bus cap_phase 6] cap_clk cap_rst_n \
                     [lrange [bus cap_data 512] 256 511]]
set settings_ports [concat [bus coef_data 64] coef_valid coef_ready]
set ahb_ports [concat [bus scan_out 8] [bus scan_in 8] scan_mode scan_en hclk hresetn hsel [bus htrans 2] hwrite \
                 [bus hsize 3] hready [bus haddr 16] [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
set core_ports {core_clk core_rst_n}

set pin_edges [dict create]
dict set pin_edges capture [place_edge_pins $capture_ports vertical $capture_width -1 $capture_pin_span \
                              $pin_layers_capture_edge $notch_pin_inset]
dict set pin_edges settings [place_edge_pins $settings_ports horizontal $replica_height -1 $settings_pin_span \
                               $pin_layers_horizontal_edge $notch_pin_inset]
dict set pin_edges ahb [place_edge_pins $ahb_ports vertical $replica_width -1 $ahb_pin_span $pin_layers_vertical_edge]
dict set pin_edges core [place_edge_pins $core_ports horizontal 0 1 $core_clock_pin_x $pin_layers_horizontal_edge]

set report [open $layout_dir/1_floorplan_pins.rpt w]
foreach {edge_name edge_text} [list capture "notch vertical edge, x = $capture_width, upward" \
                                 settings "notch horizontal edge, y = $replica_height, eastward" \
                                 ahb "far edge, x = $replica_width, upward" \
                                 core "bottom edge, y = 0, eastward"] {
  puts $report "$edge_name: $edge_text"
  foreach entry [dict get $pin_edges $edge_name] {
    lassign $entry port layer
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    puts $report [format "  %-16s %-3s %9.3f %9.3f" $port $layer \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $report

# results
report_design_area
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
