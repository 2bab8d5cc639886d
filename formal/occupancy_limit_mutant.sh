#!/bin/bash
set -u
cd "$(dirname "$0")/.."
work=${1:-build/proof_mutant}

rm -rf "$work"
mkdir -p "$work/rtl" "$work/formal"
cp rtl/*.sv "$work/rtl/"
cp formal/occupancy_limit.sv formal/occupancy_limit.sby "$work/formal/"

# ser_occupancy leaves the configuration copy and follows the AHB register in every cycle
if [ "$(grep -c '^      ser_occupancy <= occupancy;$' rtl/asv_search.sv)" != 1 ]; then
    echo "proof-mutant: the copy of occupancy was not found in rtl/asv_search.sv"
    exit 1
fi
sed -i -e '/^      ser_occupancy <= occupancy;$/d' \
    -e 's|^  // configuration copy$|  always_ff @(posedge clk)\n    ser_occupancy <= occupancy;\n\n  // configuration copy|' \
    "$work/rtl/asv_search.sv"
if grep -q '^      ser_occupancy <= occupancy;$' "$work/rtl/asv_search.sv" || \
   ! grep -q '^    ser_occupancy <= occupancy;$' "$work/rtl/asv_search.sv"; then
    echo "proof-mutant: the mutation was not applied"
    exit 1
fi
diff -u rtl/asv_search.sv "$work/rtl/asv_search.sv"

(cd "$work" && sby -f -d proof formal/occupancy_limit.sby > /dev/null)
grep -E 'summary|DONE' "$work/proof/logfile.txt"

# only a counterexample to one of the harness's assertions counts, not an error or an undecided proof
if grep -q '^FAIL' "$work/proof/status" && grep -q 'failed assertion occupancy_limit\.' "$work/proof/logfile.txt" \
   && ls "$work"/proof/engine_0/trace*.vcd > /dev/null 2>&1; then
    echo "proof-mutant: the proof fails on the mutant, as it must"
    exit 0
fi
echo "proof-mutant: the proof did not fail on the mutant with a counterexample"
exit 1
