#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-4}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/signoff_logs/$name.log"
    mkdir -p build/signoff_logs
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name"
    fi
    grep -E '^(SIGNOFF|FAIL|OPEN|PASS|CHECK|.*(PASS|FAIL)$)' "$log" | head -40 | sed 's/^/        /' || true
}

# SIGN-OFF COMMAND, PARTITION FIRST
step signoff-clu_channel signoff run signoff/clu_channel.toml -j "$jobs" --out build/signoff/clu_channel
step signoff-clu_top signoff run signoff/clu_top.toml -j "$jobs" --out build/signoff/clu_top

# OWN CHECKS
step clock-report make clock-report
step scan-shift make scan-check
step four-state make xcheck
step flat-timing make flat-timing
step hit-latency make hit-latency
routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/clu_top/views/clu_top_ss.spef"
routed="$routed POWER_SPEF_clu_channel=$PWD/build/clu_channel/views/clu_channel_ss.spef"
step slvt-share make slvt-check $routed
step idle-power make idle-power $routed
step floorplan make floorplan-check
step handoff-timing make handoff-timing
step handoff-timing-test make handoff-timing-test

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
