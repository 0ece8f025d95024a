#!/bin/bash
set -euo pipefail

build=$1
openroad="openroad -no_init -exit"

for variant in pin macro; do
    case $variant in
        pin) item="pins" ;;
        macro) item="macro orientation" ;;
    esac
    directory=$build/bad_floorplan/$variant
    mkdir -p "$directory"
    cp "$build/2_floorplan.odb" "$build/3_place.odb" "$directory/"
    BREAK=$variant FLOORPLAN_DIR=$directory $openroad tests/floorplan/break_floorplan.tcl > "$directory/break.log" 2>&1
    if FLOORPLAN_DIR=$directory $openroad tests/floorplan/check_floorplan.tcl > "$directory/check.log" 2>&1; then
        echo "FAIL the checker passed a floorplan with a broken $variant"
        exit 1
    fi
    if ! grep -q "^FAIL $item:" "$directory/check.log"; then
        echo "FAIL the checker rejected the broken $variant without a FAIL on $item"
        cat "$directory/check.log"
        exit 1
    fi
    echo "PASS broken $variant rejected: $(grep "^FAIL $item:" "$directory/check.log" | cut -c1-150)"
done
