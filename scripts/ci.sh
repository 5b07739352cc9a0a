#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start
    start=$(date +%s)
    mkdir -p build/ci
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/        /'
    fi
    grep -E '^(SIGNOFF|PASS|FAIL|OPEN|PART|unconstrained|illegal|unconnected|CHECK|cells |.*EQUIVALENT)' "$log" \
        | grep -v '^PASS  ' | head -40 | sed 's/^/        /' || true
}

# A step that runs beside the next ones; its result is taken where finish_step names it.
background_pids=()
background_step() {
    local name="$1"
    shift
    mkdir -p build/ci
    rm -f "build/ci/$name.status"
    ( start=$(date +%s); "$@" > "build/ci/$name.out" 2>&1; echo "$? $(( $(date +%s) - start ))" > "build/ci/$name.status" ) &
    background_pids+=("$name:$!")
}

finish_step() {
    local name="$1"
    local entry
    for entry in "${background_pids[@]}"; do
        if [ "${entry%%:*}" = "$name" ]; then
            wait "${entry#*:}" || true
        fi
    done
    step "$name" bash -c "cat build/ci/$name.out; read status seconds < build/ci/$name.status; \
        echo \"ran \$seconds s beside the other steps\"; exit \$status"
}

# SIGN-OFF: SPECIFICATION, BENCH, MUTANTS AND COVERAGE
# Release 1.0's partition and both ECO levels run beside the top's run and the flow steps below, which use few
# threads of their own. The ECO configurations judge the patched RTL and bench of release 1.1.
step eco-source make eco-src
background_step signoff-channel-function signoff run signoff/clu_channel.toml --only lock,design,bench,mutants,coverage \
    -j "$jobs" --out build/signoff/ci/clu_channel
background_step signoff-channel-eco-function signoff run signoff/clu_channel_eco.toml --only lock,design,bench,mutants \
    -j "$jobs" --out build/signoff/ci/clu_channel_eco
background_step signoff-top-eco-function signoff run signoff/clu_top_eco.toml --only lock,design,bench,mutants \
    -j "$jobs" --out build/signoff/ci/clu_top_eco
step signoff-top-function signoff run signoff/clu_top.toml --only lock,design,bench,mutants,coverage -j "$jobs" \
    --out build/signoff/ci/clu_top

# Release 1.2 changes no function: its configurations judge the same design, bench and models as the ECO's,
# file for file, so the ECO runs above stand for their bench and mutants.
step swap-same-bench bash -c "python3 scripts/same_bench.py signoff/clu_channel_lp.toml signoff/clu_channel_eco.toml \
    && python3 scripts/same_bench.py signoff/clu_top_lp.toml signoff/clu_top_eco.toml \
    && ! python3 scripts/same_bench.py signoff/clu_channel_lp.toml signoff/clu_channel.toml"
step signoff-channel-lp-design signoff run signoff/clu_channel_lp.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_channel_lp
step signoff-top-lp-design signoff run signoff/clu_top_lp.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_top_lp

# Release 1.3 is the same RTL and bench at a 0.8 ns core clock: the grade's copy holds release 1.1's RTL and
# bench file for file, and the sign-off of the grade runs its bench at 0.8 ns.
step grade-source make grade-src
step grade-same-rtl bash -c "diff -r build/eco/src/rtl build/grade/src/rtl && diff -r build/eco/src/tb build/grade/src/tb \
    && echo 'the grade holds release 1.1 RTL and bench, file for file'"
step signoff-channel-1250-design signoff run signoff/clu_channel_1250.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_channel_1250
step signoff-top-1250-design signoff run signoff/clu_top_1250.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_top_1250

# Release 1.4 changes no function: its configurations judge the grade's design, bench and models, file for
# file, so through the grade's copy they judge release 1.1's RTL and bench.
step ar-same-bench bash -c "python3 scripts/same_bench.py signoff/clu_channel_1250_ar.toml signoff/clu_channel_1250.toml \
    && python3 scripts/same_bench.py signoff/clu_top_1250_ar.toml signoff/clu_top_1250.toml \
    && ! python3 scripts/same_bench.py signoff/clu_channel_1250_ar.toml signoff/clu_channel_eco.toml"
step signoff-channel-1250-ar-design signoff run signoff/clu_channel_1250_ar.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_channel_1250_ar
step signoff-top-1250-ar-design signoff run signoff/clu_top_1250_ar.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_top_1250_ar

# PARTITION THROUGH PLACEMENT
step synthesis make synth-channel synth-top
step equivalence-synthesis make eq-channel
step placement make place-clu_channel
step placement-gate make place-gate-channel
step floorplan-check make floorplan-check-clu_channel
step equivalence-placed make eq-channel-placed

# TOP THROUGH PLACEMENT, ON THE ROUTED PARTITION'S VIEWS
step placement-top make place-clu_top
step floorplan-check-top make floorplan-check-clu_top
step partition-views make views-clu_channel

# OWN CHECKS REFUSE THEIR BAD CASES
step gate-refuses-bad make place-gate-test
step floorplan-refuses-bad make floorplan-check-test
step own-checks-refuse-bad make scan-check-test xcheck-test hit-latency-test slvt-check-test idle-power-test \
    footprint-check-test release-digests-test leakage-check-test

finish_step signoff-channel-function
finish_step signoff-channel-eco-function
finish_step signoff-top-eco-function

# EARLY SIGN-OFF OF BOTH LEVELS
step early-channel signoff run signoff/clu_channel.toml --early build/clu_channel/08_detail_place.def -j "$jobs" \
    --out build/signoff/ci/clu_channel.early
step early-top signoff run signoff/clu_top.toml --early build/clu_top/08_detail_place.def -j "$jobs" \
    --out build/signoff/ci/clu_top.early

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
