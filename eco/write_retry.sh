#!/bin/sh
# Runs eco/eco_write.tcl, and again while its detailed route of the changed nets stops on DRT-1231 (an untouched
# pin without an access point among the kept wires): each such pin goes into eco_reroute_pins.txt, and the next
# try routes its net again too. At most four tries; any other failure stops at once.
# Usage: eco/write_retry.sh ECO_DIR OPENROAD_COMMAND...
set -u
eco_dir=$1
shift
pins=$eco_dir/eco_reroute_pins.txt
rm -f "$pins"
try=1
while [ $try -le 4 ]; do
    log=$eco_dir/logs/eco_write.$try.log
    if ECO_DIR=$eco_dir "$@" eco/eco_write.tcl > "$log" 2>&1; then
        cat "$log"
        exit 0
    fi
    cat "$log"
    new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log")
    if [ -z "$new" ]; then
        echo "eco_write.tcl failed (try $try) without DRT-1231" >&2
        exit 1
    fi
    echo "$new" >> "$pins"
    echo "try $try stopped on DRT-1231 at $new; routed again with its net" >&2
    try=$((try + 1))
done
echo "eco_write.tcl: DRT-1231 after four tries" >&2
exit 1
