#!/bin/sh
# scan shift of a layout netlist with the cell models, zero delay; $1 is the log, $2 the file list
poppy sim -f "$2" --top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify > "$1" 2>&1
