#!/bin/bash
set -u
cd "$(dirname "$0")/.."
work=${1:-build/proof_candidate_mutant}

rm -rf "$work"
mkdir -p "$work/rtl" "$work/formal"
cp rtl/*.sv "$work/rtl/"
cp formal/candidate.sv formal/candidate.sby "$work/formal/"

# the candidate registers follow the search's candidate in every cycle of the pass, not only at load
if [ "$(grep -c '^    if (load) begin$' rtl/asv_replica.sv)" != 1 ]; then
    echo "proof-candidate-mutant: the candidate load was not found in rtl/asv_replica.sv"
    exit 1
fi
sed -i 's/^    if (load) begin$/    if (active) begin/' "$work/rtl/asv_replica.sv"
if ! grep -q '^    if (active) begin$' "$work/rtl/asv_replica.sv"; then
    echo "proof-candidate-mutant: the mutation was not applied"
    exit 1
fi
diff -u rtl/asv_replica.sv "$work/rtl/asv_replica.sv"

(cd "$work" && sby -f -d proof formal/candidate.sby > /dev/null)
grep -E 'summary|DONE' "$work/proof/logfile.txt"

# only a counterexample to one of the harness's assertions counts, not an error or an undecided proof
if grep -q '^FAIL' "$work/proof/status" && grep -q 'failed assertion candidate\.' "$work/proof/logfile.txt" \
   && ls "$work"/proof/engine_0/trace*.vcd > /dev/null 2>&1; then
    echo "proof-candidate-mutant: the proof fails on the mutant, as it must"
    exit 0
fi
echo "proof-candidate-mutant: the proof did not fail on the mutant with a counterexample"
exit 1
