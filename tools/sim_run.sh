#!/bin/bash
# The simulator run used by the project's own checks: file list, top module
exec poppy sim -f "$1" --top "$2" --seed 1 --threads 2
