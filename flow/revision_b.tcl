# Revision B keeps the block's stage settings and adds the scripted ECO stage on the routed
# database, whose margins it sets here.
set eco_setup_margin 5
set eco_hold_margin 5
