#!/bin/bash
# The simulator run used by the project's own checks: file list, top module
# SIM_PRIMITIVE_START (0 or 1), where set, is the start state of every sequential primitive table.
exec poppy sim -f "$1" --top "$2" --seed 1 --threads 2 ${SIM_PRIMITIVE_START:+-initreg "$SIM_PRIMITIVE_START"}
