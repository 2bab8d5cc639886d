# session settings
foreach name {SIGNOFF_DIR MODE CORNER OUTPUT FLOW_HOME SPEF} {
    if {![info exists ::env($name)]} {
        error "timing session: $name is not set"
    }
}
set signoff_dir $::env(SIGNOFF_DIR)
set mode $::env(MODE)
set timing_corner $::env(CORNER)
set output $::env(OUTPUT)
if {$mode ni {func shift}} {
    error "timing session: unknown mode $mode"
}
if {$timing_corner ni {SS FF}} {
    error "timing session: unknown corner $timing_corner"
}
set check [dict get {SS max FF min} $timing_corner]

# inputs, the ones that the sign-off times this corner with
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set def_file $signoff_dir/layout/final.def
set spef_file $::env(SPEF)
set sdc_file constraints/$mode.sdc
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file isfile $file]} {
        error "timing session: missing file $file"
    }
}

# libraries
# the kit's full adders have timing groups from their output CON to SN, and the timer warns at each
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    set files {}
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_${timing_corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${timing_corner}_nldm_220123.lib
    foreach file $files {
        # the sign-off times with its own edited copy where it made one (the clock gates' conditions)
        if {[file isfile $signoff_dir/liberty$file]} {
            set file $signoff_dir/liberty$file
        }
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# layout and parasitics
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef fakeregfile_128x64.lef
             fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file
read_spef $spef_file

# constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC times the clock trees while it is read, and the net models reduced then would stay.
# Reading the parasitics again replaces them, as the sign-off does.
read_spef $spef_file
