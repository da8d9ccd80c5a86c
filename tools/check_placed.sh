#!/usr/bin/env bash
# Placed database check in both modes
set -euo pipefail

status=0
for mode in func shift; do
    log=$BUILD_DIR/check_placed.$mode.log
    sdc=constraints/$LEVEL.$mode.sdc
    echo "check_placed: mode $mode"
    if ! SDC=$sdc laypnr -exit tools/check_placed.tcl > "$log" 2>&1; then
        status=1
    fi
    grep '^check_placed:' "$log" || true

    # Fail on constraint gaps and on names that match nothing
    if grep -E '^Warning: There (is|are) [0-9]+ |\[WARNING STA-[0-9]+\] .* not found' "$log"; then
        echo "check_placed: $sdc leaves gaps or names what is not there"
        status=1
    fi
done
if [ $status -ne 0 ]; then
    echo "check_placed: FAIL, see $BUILD_DIR/check_placed.*.log"
fi
exit $status
