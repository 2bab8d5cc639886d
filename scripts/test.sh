#!/bin/bash
# the checks that CI runs on every landing
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=""

check() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED"
    fi
}

check cases python3 model/make_cases.py --check
check function signoff run signoff/asv_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function
check synthesis make synth
check placement make place
check early signoff run signoff/asv_top.toml --early build/layout/2_place.def --out build/ci/early
check floorplan python3 scripts/check_floorplan.py build/layout/2_place.def
check routing make route
check router-markers python3 scripts/route_markers.py build/layout/4_route_summary.rpt
check final make final

# Unconstrained endpoints and constraints that match nothing are judged on the placed
# netlist by the early run. On the routed design the same audit takes over half an hour,
# so it is left to the whole sign-off.
check routed signoff run signoff/asv_top.toml --only placement,macros,grid,routing,slack --out build/ci/routed
check equivalence make equivalence EQUIVALENCE_NETLIST=build/layout/5_final.v

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
