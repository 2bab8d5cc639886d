#!/bin/sh
# four-state simulation of the testbench's X check; $1 is the log, $2 the file list, $3 the core_clk period in ns
poppy sim -f "$2" --top asv_tb --seed 1 --timescale 1ns/1ps +test=xcheck +period_ns="$3" > "$1" 2>&1
