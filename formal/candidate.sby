[options]
mode prove
depth 20
timeout 600

[engines]
smtbmc z3

[script]
read_slang --top candidate asv_sync.sv asv_clock_gate.sv asv_ffe.sv asv_dfe.sv asv_histogram.sv asv_replica.sv asv_replay_reader.sv asv_search_pass.sv candidate.sv
prep -top candidate

[files]
rtl/asv_sync.sv
rtl/asv_clock_gate.sv
rtl/asv_ffe.sv
rtl/asv_dfe.sv
rtl/asv_histogram.sv
rtl/asv_replica.sv
rtl/asv_replay_reader.sv
rtl/asv_search_pass.sv
formal/candidate.sv
