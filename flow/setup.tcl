# libraries for the two timing corners, then the saved stage
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# a session that needs one corner alone sets corners before it sources this file
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
    if {$corner ni $corners} {
        continue
    }
    foreach vt {LVT RVT SLVT} {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the macros have one typical view for both corners
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

if {[info exists stage_input]} {
    read_db $stage_input
}

# fill-size cells block routing and the slvt flavour is kept for repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
source $platform/setRC.tcl

# stage settings of the 1.35 GHz block, which a grade's own settings override
set clock_root_master ""
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set leaf_sinks 20
set leaf_diameter 20
set tree_setup_margin 5
set route_setup_margin 5
set filler_masters {DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                    DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
