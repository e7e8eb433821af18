#!/usr/bin/env bash
# ==============================================================================
#  simulate.sh
#  Four-state simulation of a bench with poppy
# ==============================================================================
#
#  simulate.sh [--netlist] [--define NAME] [--plusarg +ARG] TOP FILE_LIST LOG
#
#  Compiles and runs the files of FILE_LIST (one a line) with TOP as the root,
#  from X, and exits nonzero on an $error, a failed assertion or a build fault.
#  --netlist turns the cells' specify paths and timing checks off.

set -u

options=()
while [ $# -gt 3 ]; do
    case "$1" in
        --netlist)
            options+=(-nospecify)
            ;;
        --define)
            options+=("-D$2")
            shift
            ;;
        --plusarg)
            options+=("$2")
            shift
            ;;
        *)
            echo "simulate: unknown option $1" >&2
            exit 2
            ;;
    esac
    shift
done

if [ $# -ne 3 ]; then
    echo "usage: simulate.sh [--netlist] [--define NAME] [--plusarg +ARG] TOP FILE_LIST LOG" >&2
    exit 2
fi
top=$1
file_list=$2
log=$3

poppy sim --threads 4 --build-threads 4 --seed 1 "${options[@]}" \
    --top "$top" -f "$file_list" > "$log" 2>&1
exit $?
