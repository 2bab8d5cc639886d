# the low-threshold flavour joins the libraries that repair may choose from
if {[[ord::get_db] findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# each clock port drives its tree's root buffer, which stands beside the pin
set clock_root_master BUFx16f_ASAP7_75t_L

# repair margins
set tree_setup_margin 15
set route_setup_margin 0
set eco_setup_margin 5
set eco_hold_margin 8

# low-threshold rows need fill of their own flavour
lappend filler_masters DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
