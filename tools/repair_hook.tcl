# options of the router's repair beyond OpenROAD's own, for the ECO stages of the grade and the phase-wrap ECO
set repair_no_moves {-skip_cell_moves}
set repair_no_rebuild {-skip_remap}
set hold_missed_only {-hold_missed_only}
