# options of the router's repair beyond OpenROAD's own, for the phase-wrap ECO's repair stage
set repair_no_moves {-skip_cell_moves}
set repair_no_rebuild {-skip_remap}
set hold_missed_only {-hold_missed_only}
