#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The sign-off command runs one level at a time with SIGNOFF_JOBS threads. The project's own checks of release 1.0
# and of the ECO levels run beside it, each group in order, with CHECK_CORES threads.
jobs="${SIGNOFF_JOBS:-4}"
check_cores="${CHECK_CORES:-3}"
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.status

step() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "0 $(( $(date +%s) - start ))" > "$logs/$name.status"
    else
        echo "1 $(( $(date +%s) - start ))" > "$logs/$name.status"
    fi
}

report() {
    local name="$1"
    local status seconds
    if [ ! -f "$logs/$name.status" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name (did not run)"
        return
    fi
    read -r status seconds < "$logs/$name.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( seconds / 60 )) min)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($(( seconds / 60 )) min)"
    fi
    grep -E '^(SIGNOFF|FAIL|OPEN|PASS|CHECK|RESET|.*(PASS|FAIL)$)' "$logs/$name.log" | head -40 | sed 's/^/        /' || true
}

# ECO LEVELS
# Release 1.1 is built on the routed databases of release 1.0, which make signoff has just built.
step eco make eco NUM_CORES="$jobs"

# OWN CHECKS OF RELEASE 1.0
routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/clu_top/views/clu_top_ss.spef"
routed="$routed POWER_SPEF_clu_channel=$PWD/build/clu_channel/views/clu_channel_ss.spef"
checks_1_0=(clock-report scan-shift four-state flat-timing hit-latency slvt-share idle-power floorplan
    handoff-timing handoff-timing-test)
(
    export NUM_CORES="$check_cores"
    step clock-report make clock-report
    step scan-shift make scan-check
    step four-state make xcheck
    step flat-timing make flat-timing
    step hit-latency make hit-latency
    step slvt-share make slvt-check $routed
    step idle-power make -j 2 idle-power $routed
    step floorplan make floorplan-check
    step handoff-timing make handoff-timing
    step handoff-timing-test make handoff-timing-test
) &
checks_1_0_pid=$!

# OWN CHECKS OF RELEASE 1.1
# The ECO run reads only the ECO folder and release 1.0's final databases, so it can run beside the checks above.
eco_routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/eco/clu_top/views/clu_top_ss.spef"
eco_routed="$eco_routed POWER_SPEF_clu_channel=$PWD/build/eco/clu_channel/views/clu_channel_ss.spef"
checks_1_1=(eco-clock-report eco-scan-shift eco-four-state eco-flat-timing eco-reset-assertion
    eco-reset-assertion-test eco-hit-latency eco-slvt-share eco-idle-power eco-floorplan eco-handoff-timing
    eco-handoff-timing-test)
(
    export NUM_CORES="$check_cores"
    if [ "$(cut -d' ' -f1 "$logs/eco.status")" -ne 0 ]; then
        exit 0
    fi
    step eco-clock-report make eco-checks-only ECO_CHECKS=clock-report
    step eco-scan-shift make eco-checks-only ECO_CHECKS=scan-check
    step eco-four-state make eco-checks-only ECO_CHECKS=xcheck
    step eco-flat-timing make eco-checks-only ECO_CHECKS=flat-timing
    step eco-reset-assertion make eco-checks-only ECO_CHECKS=reset-assertion
    step eco-reset-assertion-test make eco-checks-only ECO_CHECKS=reset-assertion-test
    step eco-hit-latency make eco-checks-only ECO_CHECKS=hit-latency
    step eco-slvt-share make eco-checks-only ECO_CHECKS=slvt-check ECO_CHECK_VARS="$eco_routed"
    step eco-idle-power make eco-checks-only ECO_CHECKS=idle-power ECO_CHECK_VARS="-j 2 $eco_routed"
    step eco-floorplan make eco-checks-only ECO_CHECKS=floorplan-check-final
    step eco-handoff-timing make eco-checks-only ECO_CHECKS=handoff-timing
    step eco-handoff-timing-test make eco-checks-only ECO_CHECKS=handoff-timing-test
) &
checks_1_1_pid=$!

# SIGN-OFF COMMAND, PARTITION BEFORE TOP, RELEASE 1.0 BEFORE THE ECO
# The ECO levels are the release being made, so they are judged at the release bars.
step signoff-clu_channel signoff run signoff/clu_channel.toml -j "$jobs" --out build/signoff/clu_channel
step signoff-clu_top signoff run signoff/clu_top.toml -j "$jobs" --out build/signoff/clu_top
if [ "$(cut -d' ' -f1 "$logs/eco.status")" -eq 0 ]; then
    step signoff-clu_channel_eco signoff run signoff/clu_channel_eco.toml --release -j "$jobs" \
        --out build/signoff/clu_channel_eco
    step signoff-clu_top_eco signoff run signoff/clu_top_eco.toml --release -j "$jobs" --out build/signoff/clu_top_eco
fi

wait "$checks_1_0_pid" "$checks_1_1_pid"

passed=0
failed=0
failures=()
echo "release 1.0"
for name in signoff-clu_channel signoff-clu_top "${checks_1_0[@]}"; do
    report "$name"
done
echo "release 1.1"
for name in eco signoff-clu_channel_eco signoff-clu_top_eco "${checks_1_1[@]}"; do
    report "$name"
done

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
