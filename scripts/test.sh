#!/bin/bash
# the checks that CI runs on every landing
set -u
cd "$(dirname "$0")/.."

# thread counts are pinned, because the flow repeats exactly only at a fixed count.
# The function checks of every configuration run beside synthesis and placement, and the early
# run beside routing, so the routed checks start as soon as the final stage is written.
flow_threads=8
side_jobs=4
routed_jobs=8

logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"
order="cases grade-design proof proof-mutant function function-1500 eco-function grade-synthesis grade-placement
       grade-floorplan grade-early grade-routing grade-drop grade-router-markers grade-eco grade-eco-markers grade-final
       grade-routed grade-equivalence revision-function revision-synthesis revision-placement revision-floorplan
       revision-early revision-routing revision-router-markers revision-eco revision-eco-markers revision-final
       revision-routed revision-spares revision-spare-faults revision-equivalence"

run() {
    local name=$1
    shift
    local begin
    begin=$(date +%s)
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status $(( $(date +%s) - begin ))" > "$logs/$name.result"
    return $status
}

# a check whose input was not built fails, with the reason in its log
not_run() {
    local reason=$1
    shift
    for name in "$@"; do
        echo "not run: $reason" > "$logs/$name.log"
        echo "1 0" > "$logs/$name.result"
    done
}

# the 1.5 GHz grade's flow, from its own synthesis to its own routed checks
grade_layout_checks() {
    grade_flow
    touch build/ci/grade_flow_done
    wait
}

grade_flow() {
    local make_grade="make GRADE=1500 THREADS=$flow_threads"
    local layout=build/asv_top_1500/layout
    if ! run grade-synthesis $make_grade synth; then
        not_run "synthesis failed" grade-placement grade-floorplan grade-early grade-routing grade-drop grade-router-markers \
            grade-eco grade-eco-markers grade-final grade-routed grade-equivalence
        return
    fi
    if ! run grade-placement $make_grade place; then
        not_run "placement failed" grade-floorplan grade-early grade-routing grade-drop grade-router-markers grade-eco \
            grade-eco-markers grade-final grade-routed grade-equivalence
        return
    fi

    run grade-floorplan python3 scripts/check_floorplan.py $layout/2_place.def &
    run grade-early signoff run signoff/asv_top_1500.toml --early $layout/2_place.def -j $side_jobs \
        --out build/ci/grade_early &

    if ! run grade-routing $make_grade route; then
        not_run "routing failed" grade-drop grade-router-markers grade-eco grade-eco-markers grade-final grade-routed grade-equivalence
        wait
        return
    fi
    run grade-drop $make_grade drop-check &
    run grade-router-markers python3 scripts/route_markers.py $layout/4_route_summary.rpt
    if ! run grade-eco $make_grade eco; then
        not_run "the routed repair failed" grade-eco-markers grade-final grade-routed grade-equivalence
        wait
        return
    fi
    run grade-eco-markers python3 scripts/route_markers.py $layout/4_eco_route_summary.rpt
    if ! run grade-final $make_grade final; then
        not_run "the final stage failed" grade-routed grade-equivalence
        wait
        return
    fi
    run grade-routed signoff run signoff/asv_top_1500.toml --only placement,macros,grid,routing,slack -j $routed_jobs \
        --out build/ci/grade_routed &
    run grade-equivalence make GRADE=1500 equivalence EQUIVALENCE_NETLIST=$layout/5_final.v &
}

# revision B's flow follows the grade's, from the patched RTL's synthesis, with the spare check
# on its routed design
revision_layout_checks() {
    while [ ! -e build/ci/grade_flow_done ]; do
        sleep 10
    done
    local make_revision="make REV=B THREADS=$flow_threads"
    local layout=build/asv_top_b/layout
    if ! run revision-synthesis $make_revision synth; then
        not_run "synthesis failed" revision-placement revision-floorplan revision-early revision-routing \
            revision-router-markers revision-eco revision-eco-markers revision-final revision-routed revision-spares \
            revision-spare-faults revision-equivalence
        return
    fi
    if ! run revision-placement $make_revision place; then
        not_run "placement failed" revision-floorplan revision-early revision-routing revision-router-markers \
            revision-eco revision-eco-markers revision-final revision-routed revision-spares revision-spare-faults \
            revision-equivalence
        return
    fi

    run revision-floorplan python3 scripts/check_floorplan.py $layout/2_place.def --spares $layout/2_spares.tsv &
    run revision-early signoff run signoff/asv_top_b.toml --early $layout/2_place.def -j $side_jobs \
        --out build/ci/revision_early &

    if ! run revision-routing $make_revision route; then
        not_run "routing failed" revision-router-markers revision-eco revision-eco-markers revision-final \
            revision-routed revision-spares revision-spare-faults revision-equivalence
        wait
        return
    fi
    run revision-router-markers python3 scripts/route_markers.py $layout/4_route_summary.rpt
    if ! run revision-eco $make_revision eco; then
        not_run "the routed repair failed" revision-eco-markers revision-final revision-routed revision-spares \
            revision-spare-faults revision-equivalence
        wait
        return
    fi
    run revision-eco-markers python3 scripts/route_markers.py $layout/4_eco_route_summary.rpt
    if ! run revision-final $make_revision final; then
        not_run "the final stage failed" revision-routed revision-spares revision-spare-faults revision-equivalence
        wait
        return
    fi
    run revision-routed signoff run signoff/asv_top_b.toml --only placement,macros,grid,routing,slack -j $routed_jobs \
        --out build/ci/revision_routed &
    run revision-spares $make_revision spare-check
    run revision-spare-faults $make_revision spare-check-faults
    run revision-equivalence $make_revision equivalence EQUIVALENCE_NETLIST=$layout/5_final.v &
    wait
}

begin=$(date +%s)
# the ECO's patched sources, which its function checks and revision B read
make --no-print-directory wrap-source > "$logs/eco-source.log" 2>&1 || echo "the ECO's patches did not apply" >> "$logs/eco-source.log"
make --no-print-directory revision-source > "$logs/revision-source.log" 2>&1 || echo "revision B's test patch did not apply" >> "$logs/revision-source.log"
run cases python3 model/make_cases.py --check &
run grade-design python3 scripts/check_grade_design.py &
# the occupancy limit's proof, then its mutant
{
    run proof make proof
    run proof-mutant make proof-mutant
} &
# the function checks of every configuration one after the other, so that they share the side threads
{
    run function signoff run signoff/asv_top.toml --only lock,design,bench,coverage,mutants -j $side_jobs \
        --out build/ci/function
    run function-1500 signoff run signoff/asv_top_1500.toml --only lock,design,bench,coverage,mutants -j $side_jobs \
        --out build/ci/function_1500
    run eco-function signoff run signoff/asv_top_eco1.toml --only lock,design,bench,coverage,mutants -j $side_jobs \
        --out build/ci/eco_function
    run revision-function signoff run signoff/asv_top_b.toml --only lock,design,bench,coverage,mutants -j $side_jobs \
        --out build/ci/revision_function
} &
# Revision B's layout follows the grade's, so that two flows never share the cores.
rm -f build/ci/grade_flow_done
grade_layout_checks &
revision_layout_checks &
wait

passed=0
failed=0
failures=""
for name in $order; do
    echo "=== $name"
    cat "$logs/$name.log" 2>/dev/null || echo "no log"
    if read -r status seconds < "$logs/$name.result" 2>/dev/null && [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "=== $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED"
    fi
done

for name in $order; do
    if read -r status seconds < "$logs/$name.result" 2>/dev/null; then
        printf '%-16s %6s s  exit %s\n' "$name" "$seconds" "$status"
    fi
done
if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
