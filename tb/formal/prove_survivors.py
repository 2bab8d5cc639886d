"""Proofs behind two mutants that survive the sign-off's mutant check (doc/verification.rst, Surviving mutants).

Each proof builds a miter of the original unit and its mutant from rtl/, in a folder of its own, and runs ABC's
pdr on it from a start of zeros, as the sign-off's own proof does. Each harness is first run with a mutant that
does change an output, which bmc must find, so that a proof cannot pass because its miter is vacuous.

    python3 tb/formal/prove_survivors.py [--out DIR]

Mutant 8: asv_replay_reader's next_bank with the condition pass_start inverted. asv_search_pass drives an
original and a mutant reader with the same free read data; update_last is made as each replica makes it. The
read enables, rows, beat flags and the data of every valid beat must be equal (a replica zeroes its held
samples and decision on the first beat and counts only valid beats).

Mutant 103: asv_search_capture's arm_tag taken on every request instead of only in IDLE. One asv_search holds
the original capture unit and a mutant one fed from the same signals; every output of the two must be equal.
"""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
RTL = os.path.join(ROOT, "rtl")

YOSYS_FLOW = """proc
flatten
chformal -remove
opt -full
setundef -undriven -zero
dffunmap
async2sync
techmap
dffunmap
opt -fast
setundef -zero -init
dffunmap
abc -g AND
opt_clean
write_aiger -zinit miter.aig
"""


def rtl(name):
    with open(os.path.join(RTL, name)) as source:
        return source.read()


def replaced(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def without_assertion(text):
    return re.sub(r"  // the settle wait leaves no stale done.*?end\n  end\n", "", text, flags=re.S)


READER_MITER = """module miter (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stop,
  input  logic                  request,
  input  logic [3:0]            request_mask,
  input  logic                  request_clear,
  input  logic                  request_evaluate,
  input  logic                  request_bank,
  input  logic [3:0][35:0]      candidate,
  input  logic                  ser_done,
  input  logic [3:0][27:0]      ser_cost,
  input  logic [3:0][3:0][15:0] ser_tail_sum,
  input  logic [1:0][7:0][63:0] read_data,
  output logic                  bad
);
  logic pass_start, pass_bank, address_first, address_last, busy, ser_start, log_write;
  logic [3:0] update_last, replica_load, replica_clear, replica_active, ser_mask;
  logic [127:0] log_record;
  logic [15:0] pass_cycles;
  logic [7:0] fill_cycles;
  asv_search_pass #(.REPLICAS(4)) u_pass (.clk, .reset, .stop, .request, .request_mask, .request_clear,
    .request_evaluate, .request_bank, .candidate, .busy, .replica_load, .replica_clear, .replica_active,
    .update_last, .pass_start, .pass_bank, .address_first, .address_last, .ser_start, .ser_mask, .ser_done,
    .ser_cost, .ser_tail_sum, .log_write, .log_record, .pass_cycles, .fill_cycles);
  logic a_busy, a_first, a_last, b_busy, b_first, b_last;
  logic [1:0][7:0] a_ren, b_ren;
  logic [6:0] a_row, b_row;
  logic [1:0] a_valid, a_bfirst, a_blast, b_valid, b_bfirst, b_blast;
  logic [1:0][63:0] a_data, b_data;
  asv_replay_reader a (.clk, .reset, .pass_start, .pass_bank, .pass_busy(a_busy), .address_first(a_first),
    .address_last(a_last), .read_enable(a_ren), .read_row(a_row), .read_data, .beat_valid(a_valid),
    .beat_first(a_bfirst), .beat_last(a_blast), .beat_data(a_data));
  asv_replay_reader_m b (.clk, .reset, .pass_start, .pass_bank, .pass_busy(b_busy), .address_first(b_first),
    .address_last(b_last), .read_enable(b_ren), .read_row(b_row), .read_data, .beat_valid(b_valid),
    .beat_first(b_bfirst), .beat_last(b_blast), .beat_data(b_data));
  // update_last as each replica makes it: stages 5 to 12 of the beat control, on the free clock with reset
  logic [12:5] stage_valid, stage_last;
  logic last_update;
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      last_update <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[11:5], a_valid[0]};
      last_update <= stage_valid[12] & stage_last[12];
    end
    stage_last <= {stage_last[11:5], a_blast[0]};
  end
  assign update_last = {4{last_update}};
  assign address_first = a_first;
  assign address_last = a_last;
  assign bad = (a_busy != b_busy) | (a_first != b_first) | (a_last != b_last) | (a_ren != b_ren) | (a_row != b_row)
             | (a_valid != b_valid) | (a_bfirst != b_bfirst) | (a_blast != b_blast)
             | (a_valid[0] & (a_data[0] != b_data[0])) | (a_valid[1] & (a_data[1] != b_data[1]));
endmodule
"""

CAPTURE_TWIN = """  logic m_busy, m_capture_expired, m_word_expired, m_arm_async, m_arm_bank, m_coef_valid;
  logic [5:0] m_arm_tag;
  logic [63:0] m_coef_data;
  asv_search_capture_m u_capture_m (.clk, .reset, .cancel(halted), .timeout(wait_limit), .request(capture_request),
    .request_word(capture_word), .request_arm(capture_arm), .request_bank(next_bank), .request_tag(capture_tag),
    .setting(centre), .busy(m_busy), .capture_expired(m_capture_expired), .word_expired(m_word_expired),
    .arm_async(m_arm_async), .arm_bank(m_arm_bank), .arm_tag(m_arm_tag), .done, .done_bank, .done_tag, .arm_seen,
    .coef_data(m_coef_data), .coef_valid(m_coef_valid), .coef_ready);
  assign bad = (m_busy != capture_busy) | (m_capture_expired != capture_expired) | (m_word_expired != word_expired)
             | (m_arm_async != arm_async) | (m_arm_bank != arm_bank) | (m_arm_tag != arm_tag)
             | (m_coef_data != coef_data) | (m_coef_valid != coef_valid);

  asv_search_pass #("""


def search_miter():
    header = rtl("asv_search.sv").split(");")[0]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+),?\s*$", header, re.M)
    lines = ["module miter #(parameter int REPLICAS = 4) ("]
    lines.append(",\n".join(f"  input logic {width} {name}" for kind, width, name in ports if kind == "input")
                 + ",\n  output logic bad\n);")
    lines += [f"  logic {width} {name};" for kind, width, name in ports if kind == "output"]
    connections = ", ".join(f".{name}({name})" for _kind, _width, name in ports)
    lines.append(f"  asv_search_x #(.REPLICAS(REPLICAS)) x ({connections}, .bad(bad));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def reader_files(mutation):
    mutant = replaced(rtl("asv_replay_reader.sv"), "assign next_bank = pass_start ? pass_bank : bank;", mutation)
    mutant = mutant.replace("module asv_replay_reader (", "module asv_replay_reader_m (")
    return {"asv_search_pass.sv": rtl("asv_search_pass.sv"), "asv_replay_reader.sv": rtl("asv_replay_reader.sv"),
            "asv_replay_reader_m.sv": mutant, "miter.sv": READER_MITER}


def capture_files(old, new):
    original = without_assertion(rtl("asv_search_capture.sv"))
    mutant = replaced(original, old, new).replace("module asv_search_capture (", "module asv_search_capture_m (")
    search = rtl("asv_search.sv").replace("module asv_search #(", "module asv_search_x #(")
    search = replaced(search, "  output logic [7:0]                       fill_cycles\n);",
                      "  output logic [7:0]                       fill_cycles,\n  output logic bad\n);")
    search = replaced(search, "  asv_search_pass #(", CAPTURE_TWIN)
    return {"asv_sync.sv": rtl("asv_sync.sv"), "asv_search_capture.sv": original, "asv_search_capture_m.sv": mutant,
            "asv_search_pass.sv": rtl("asv_search_pass.sv"), "asv_search_x.sv": search, "miter.sv": search_miter()}


def check(folder, files, abc_command):
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)
    script = "read_slang --top miter -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions " \
             + " ".join(files) + "\n" + YOSYS_FLOW
    with open(os.path.join(folder, "miter.ys"), "w") as out:
        out.write(script)
    subprocess.run(["yosys", "-q", "-s", "miter.ys", "-l", "yosys.log"], cwd=folder, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger miter.aig; strash; {abc_command}"], cwd=folder,
                            capture_output=True, text=True)
    with open(os.path.join(folder, "abc.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    if "Property proved" in result.stdout:
        return "proved"
    if "was asserted in frame" in result.stdout:
        return "differs"
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    args = parser.parse_args()
    jobs = [
        ("reader_control", reader_files("assign next_bank = pass_start ? !pass_bank : bank;"), "bmc3 -T 300", "differs"),
        ("mutant_8", reader_files("assign next_bank = !pass_start ? pass_bank : bank;"), "pdr -T 1200", "proved"),
        ("capture_control", capture_files("assign settled = settle == 4'd15 && !done_seen && !arm_seen_seen;",
                                          "assign settled = settle == 4'd15 && !arm_seen_seen;"),
         "bmc3 -T 300", "differs"),
        ("mutant_103", capture_files("""      case (state)
        IDLE: begin
          if (request) begin
            arm_bank <= request_bank;
            arm_tag <= request_tag;""", """      if (request) arm_tag <= request_tag;
      case (state)
        IDLE: begin
          if (request) begin
            arm_bank <= request_bank;"""), "pdr -T 1200", "proved"),
    ]
    failed = 0
    for name, files, command, wanted in jobs:
        verdict = check(os.path.join(args.out, name), files, command)
        print(f"{name}: {verdict} (expected {wanted})", flush=True)
        failed += verdict != wanted
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
