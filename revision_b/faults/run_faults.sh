#!/bin/sh
# $1 work folder, $2 the patched RTL, $3 the patched testbench's file list; SIMULATE comes from the Makefile
set -u
work=$1
rtl=$2
bench=$3
faults=$(dirname "$0")
status=0

# each fault in its own copy of the RTL, and the runs that must fail on it
catch() {
    fault=$1
    shift
    copy=$work/$fault
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$rtl" "$copy/rtl"
    if ! patch -s -d "$copy" -p1 < "$faults/$fault.patch"; then
        echo "$fault: does not apply"
        status=1
        return
    fi
    sed "s#^.*/#$copy/rtl/#" "$rtl/files.f" > "$copy/rtl/files.f"
    sed "s#^-f .*#-f $copy/rtl/files.f#" "$bench" > "$copy/files.f"
    for run in "$@"; do
        log=$copy/$run.log
        $SIMULATE -f "$copy/files.f" --top asv_tb --seed 1 --timescale 1ns/1ps +test=$run +period_ns=0.7407 > "$log" 2>&1
        if grep -q '^BENCH PASS' "$log"; then
            echo "$fault: $run passes, not caught"
            status=1
        elif grep -q '^BENCH FAIL' "$log"; then
            echo "$fault: $run fails, $(grep -m 1 '^MISMATCH' "$log" || grep -m 1 '^watchdog' "$log")"
        else
            echo "$fault: $run gave no verdict, see $log"
            status=1
        fi
    done
}

# the runs pass on the patched RTL itself, so a failure below comes from the fault
mkdir -p "$work"
for run in wrap_resets resets; do
    $SIMULATE -f "$bench" --top asv_tb --seed 1 --timescale 1ns/1ps +test=$run +period_ns=0.7407 > "$work/$run.log" 2>&1
    if ! grep -q '^BENCH PASS' "$work/$run.log"; then
        echo "patched RTL: $run does not pass, see $work/$run.log"
        exit 1
    fi
done

catch wrap_cleared_by_capture_reset wrap_resets resets
catch wrap_kept_while_core_runs wrap_resets resets
catch wrap_reset_by_synchronized_hresetn wrap_resets
exit $status
