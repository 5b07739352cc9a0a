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

# DELIVERED RELEASE
# The Makefile names its make run, build folder and sign-off configurations once, in ci-release-names.
read -r release_build release_channel release_top < <(make --no-print-directory -s ci-release-names)
release_channel_name=$(basename "${release_channel:-none}" .toml)
release_top_name=$(basename "${release_top:-none}" .toml)

# SIGN-OFF: SPECIFICATION, BENCH, MUTANTS AND COVERAGE
# Release 1.0's levels, both ECO levels and both levels of the delivered release run beside the steps below,
# which use few threads of their own. The ECO configurations judge the patched RTL and bench of release 1.1, the
# delivered release's configurations its own sources.
step eco-source make eco-src
step release-source make ci-release-source
step release-configs make ci-release-configs
background_step signoff-channel-function signoff run signoff/clu_channel.toml --only lock,design,bench,mutants,coverage \
    -j "$jobs" --out build/signoff/ci/clu_channel
background_step signoff-top-function signoff run signoff/clu_top.toml --only lock,design,bench,mutants,coverage \
    -j "$jobs" --out build/signoff/ci/clu_top
background_step signoff-channel-eco-function signoff run signoff/clu_channel_eco.toml --only lock,design,bench,mutants \
    -j "$jobs" --out build/signoff/ci/clu_channel_eco
background_step signoff-top-eco-function signoff run signoff/clu_top_eco.toml --only lock,design,bench,mutants \
    -j "$jobs" --out build/signoff/ci/clu_top_eco
background_step signoff-release-channel-function signoff run "$release_channel" \
    --only lock,design,bench,mutants,coverage -j "$jobs" --out "build/signoff/ci/$release_channel_name"
background_step signoff-release-top-function signoff run "$release_top" \
    --only lock,design,bench,mutants,coverage -j "$jobs" --out "build/signoff/ci/$release_top_name"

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
# bench file for file.
step grade-source make grade-src
step grade-same-rtl bash -c "diff -r build/eco/src/rtl build/grade/src/rtl && diff -r build/eco/src/tb build/grade/src/tb \
    && echo 'the grade holds release 1.1 RTL and bench, file for file'"
step signoff-channel-1250-design signoff run signoff/clu_channel_1250.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_channel_1250.design
step signoff-top-1250-design signoff run signoff/clu_top_1250.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_top_1250.design

# Release 1.4 changes no function: its configurations judge the grade's design, bench and models, file for
# file, so through the grade's copy they judge release 1.1's RTL and bench.
step ar-same-bench bash -c "python3 scripts/same_bench.py signoff/clu_channel_1250_ar.toml signoff/clu_channel_1250.toml \
    && python3 scripts/same_bench.py signoff/clu_top_1250_ar.toml signoff/clu_top_1250.toml \
    && ! python3 scripts/same_bench.py signoff/clu_channel_1250_ar.toml signoff/clu_channel_eco.toml"
step signoff-channel-1250-ar-design signoff run signoff/clu_channel_1250_ar.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_channel_1250_ar
step signoff-top-1250-ar-design signoff run signoff/clu_top_1250_ar.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_top_1250_ar

# Release 1.5 changes only the top's RTL: its copy holds the grade's partition RTL file for file, and its top
# configuration judges the same design, bench and models as the one that the runs above take.
step respin-same-partition-rtl make respin-same-partition-rtl respin-same-partition-rtl-test
step respin-same-bench bash -c "python3 scripts/same_bench.py signoff/clu_top_1250_respin.toml signoff/clu_top_1250_respin_start.toml \
    && ! python3 scripts/same_bench.py signoff/clu_top_1250_respin.toml signoff/clu_top_1250_ar.toml"
step signoff-top-1250-respin-design signoff run signoff/clu_top_1250_respin.toml --only lock,design -j "$jobs" \
    --out build/signoff/ci/clu_top_1250_respin

# Release 1.6 keeps release 1.5's layout and takes the miss-table depth from one package of its RTL. Its top
# configuration judges the same design, bench and models as the one that the runs above take, and the bench's
# case at the largest depth passes on its RTL and fails on release 1.5's.
step depth-same-bench bash -c "python3 scripts/same_bench.py signoff/clu_top_1250_depth.toml signoff/clu_top_1250_depth_start.toml \
    && ! python3 scripts/same_bench.py signoff/clu_top_1250_depth.toml signoff/clu_top_1250_respin.toml"
step depth-largest make depth-test depth-test-before

# RELEASE 1.0: PARTITION THROUGH PLACEMENT
step synthesis make synth-channel synth-top
step equivalence-synthesis make eq-channel
step placement make place-clu_channel
step placement-gate make place-gate-channel
step floorplan-check make floorplan-check-clu_channel
step equivalence-placed make eq-channel-placed
background_step early-channel signoff run signoff/clu_channel.toml --early build/clu_channel/08_detail_place.def \
    -j "$jobs" --out build/signoff/ci/clu_channel.early

# RELEASE 1.0: TOP THROUGH PLACEMENT, ON THE ROUTED PARTITION'S VIEWS
step partition-views make views-clu_channel
step placement-top make place-clu_top
step floorplan-check-top make floorplan-check-clu_top
background_step early-top signoff run signoff/clu_top.toml --early build/clu_top/08_detail_place.def -j "$jobs" \
    --out build/signoff/ci/clu_top.early

# DELIVERED RELEASE: PARTITION THROUGH PLACEMENT
# Each step runs in the release's own make run, on its sources, constraints and layout scripts. Synthesis is
# named first, since the layout stages take the netlists as they stand.
step release-synthesis make ci-release CI_TARGETS="synth-channel synth-top"
step release-equivalence-synthesis make ci-release CI_TARGETS=eq-channel
step release-placement make ci-release CI_TARGETS=place-clu_channel
step release-placement-gate make ci-release CI_TARGETS=place-gate-channel
step release-floorplan-check make ci-release CI_TARGETS=floorplan-check-clu_channel
step release-equivalence-placed make ci-release CI_TARGETS=eq-channel-placed
background_step early-release-channel signoff run "$release_channel" \
    --early "$release_build/clu_channel/08_detail_place.def" -j "$jobs" --out "build/signoff/ci/$release_channel_name.early"

# DELIVERED RELEASE: TOP THROUGH PLACEMENT, ON THE PARTITION'S VIEWS OF THE SAME RUN
step release-partition-views make ci-release CI_TARGETS=views-clu_channel
step release-placement-top make ci-release CI_TARGETS=place-clu_top
step release-floorplan-check-top make ci-release CI_TARGETS=floorplan-check-clu_top
background_step early-release-top signoff run "$release_top" --early "$release_build/clu_top/08_detail_place.def" \
    -j "$jobs" --out "build/signoff/ci/$release_top_name.early"

# OWN CHECKS REFUSE THEIR BAD CASES
# The placement gate and the scan check refuse theirs on release 1.0's placed levels and on the delivered
# release's. The floorplan check's thinned case runs on release 1.0's partition alone: it takes 1.5 points off
# the placed utilization, which leaves release 1.0's 58.1% outside the plan's 58 +- 1 but the 1.25 GHz grade's
# 58.8% inside it.
step gate-refuses-bad make place-gate-test
step floorplan-refuses-bad make floorplan-check-test
step release-checks-refuse-bad make ci-release CI_TARGETS="place-gate-test scan-check-test"
step own-checks-refuse-bad make scan-check-test xcheck-test hit-latency-test slvt-check-test idle-power-test \
    footprint-check-test release-digests-test leakage-check-test ci-release-configs-test

# EARLY SIGN-OFF OF EVERY LEVEL, AND THE RUNS BESIDE
finish_step early-channel
finish_step early-top
finish_step early-release-channel
finish_step early-release-top
finish_step signoff-channel-function
finish_step signoff-top-function
finish_step signoff-channel-eco-function
finish_step signoff-top-eco-function
finish_step signoff-release-channel-function
finish_step signoff-release-top-function

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
