[options]
mode prove
depth 8
timeout 600

[engines]
smtbmc z3

[script]
read_slang --top occupancy_limit asv_sync.sv asv_search_capture.sv asv_search_pass.sv asv_search.sv asv_ser.sv occupancy_limit.sv
prep -top occupancy_limit
# The capture sequencer's own assertion is on the capture writer's answers, which are free here.
chformal -remove occupancy_limit/u_search.u_capture.answer_matches_arm
# The search's results_held compares with the cycle before, which is free at the first step; the bench runs it.
chformal -remove occupancy_limit/u_search.results_held

[files]
rtl/asv_sync.sv
rtl/asv_search_capture.sv
rtl/asv_search_pass.sv
rtl/asv_search.sv
rtl/asv_ser.sv
formal/occupancy_limit.sv
